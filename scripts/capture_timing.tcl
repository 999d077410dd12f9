# =============================================================================
# capture_timing.tcl  The lane's receive capture at one corner and mode
# =============================================================================

# The figures of the specification's section 10.2 on a routed lane: clock
# arrivals at the capture bank and at the RX FIFO's entries, the data delay
# D from the PHY's receive pins to the bank, the worst setup and hold at
# those pins, and the worst hold from the bank to the FIFO's rows. CFEC_DB
# and CFEC_SPEF name the routed lane and its wires, CFEC_CORNER the corner
# (slow or fast), CFEC_MODE the mode (func or shift). One corner is loaded,
# as sign-off times it. Each figure is printed as "figure NAME VALUE", in ps.
# Run from the project root.

set corner   $::env(CFEC_CORNER)
set mode     $::env(CFEC_MODE)
set process  [dict get {slow SS fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7

foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
}

# Port budgets count from the register nearest the mean clock arrival,
# which the constraints pick as they are read: on the wires
read_db $::env(CFEC_DB)
read_spef $::env(CFEC_SPEF)
set ::clock_tree_built 1
read_sdc constraints/cfec_lane_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(CFEC_SPEF)

source scripts/clock_report.tcl

puts "figure corner $corner"
puts "figure mode $mode"

# -----------------------------------------------------------------------------
# Register groups
# -----------------------------------------------------------------------------

set receive_ports [get_ports {rx_data[*] rx_grade[*]}]
set bank_pins     [port_register_pins from $receive_ports rx_fclk]
set entry_pins    [prefix_pins rx_fclk u_rx_fifo/g_entry]
if {![llength $bank_pins] || ![llength $entry_pins]} {
    error "capture_timing: [llength $bank_pins] bank and [llength $entry_pins] entry registers found"
}
set bank_cells  [get_cells -of_objects $bank_pins]
set entry_cells [get_cells -of_objects $entry_pins]

# Earliest early and latest late arrival over the pins, and the spread of
# the midway arrivals (derate taken out), as report_sinks gives it
proc arrivals {name pins} {
    set early ""
    set late ""
    foreach pin $pins {
        set e [get_property $pin arrival_min_rise]
        set l [get_property $pin arrival_max_rise]
        if {![string is double -strict $e] || ![string is double -strict $l]} {
            error "capture_timing: no clock arrives at [get_full_name $pin]"
        }
        if {$early eq "" || $e < $early} { set early $e }
        if {$late eq "" || $l > $late} { set late $l }
    }
    puts [format "figure %s.early %.1f" $name $early]
    puts [format "figure %s.late %.1f" $name $late]
    report_sinks $name $pins
}

arrivals bank  $bank_pins
arrivals entry $entry_pins

# -----------------------------------------------------------------------------
# Paths
# -----------------------------------------------------------------------------

# Worst slack over the paths, their number, and the least and largest data
# delay from the first point to the last
proc path_figures {name paths} {
    if {![llength $paths]} {
        error "capture_timing: no path for $name"
    }
    set worst ""
    set shortest ""
    set longest ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        set points [get_property $path points]
        set delay [expr {[get_property [lindex $points end] arrival] \
                             - [get_property [lindex $points 0] arrival]}]
        if {$shortest eq "" || $delay < $shortest} { set shortest $delay }
        if {$longest eq "" || $delay > $longest} { set longest $delay }
    }
    puts [format "figure %s.paths %d" $name [llength $paths]]
    puts [format "figure %s.worst %.1f" $name $worst]
    puts [format "figure %s.delay_min %.1f" $name $shortest]
    puts [format "figure %s.delay_max %.1f" $name $longest]
}

foreach {side kind} {min hold max setup} {
    path_figures pins.$kind [find_timing_paths -from $receive_ports -to $bank_cells -path_delay $side \
                                 -group_path_count 100000 -endpoint_path_count 1]
}
path_figures rows.hold [find_timing_paths -from $bank_cells -to $entry_cells -path_delay min \
                            -group_path_count 100000 -endpoint_path_count 1]

puts "figure done 1"
