# =============================================================================
# skew_report.tcl  Per-group capture and launch skew of the top
# =============================================================================

# The top is loaded as for flat timing, with the lane's netlist and
# parasitics under each lane instance, in functional mode at one corner
# (CFEC_CORNER slow or fast). CFEC_SDC, CFEC_TOP_NETLIST, CFEC_TOP_SPEF,
# CFEC_LANE_NETLIST, CFEC_LANE_SPEF and CFEC_TOP_WIRES are read as there.
# Run from the project root. Lines printed, with fields separated by one
# space and all times in ps:
#
#   capture GROUP FLOP ARRIVAL
#   port    GROUP PIN SETUP_SLACK HOLD_SLACK
#   launch  GROUP PIN RISE FALL SETUP_SLACK HOLD_SLACK
#   forward GROUP PIN RISE FALL
#   figure  NAME VALUE

set corner   $::env(CFEC_CORNER)
set process  [dict get {slow SS fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7

foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

read_verilog $::env(CFEC_LANE_NETLIST)
read_verilog $::env(CFEC_TOP_NETLIST)
link_design cfec_top

# Lane instances by group
set lanes {}
foreach cell [get_cells -filter "ref_name == cfec_lane" *] {
    set name [get_full_name $cell]
    if {![regexp {^g_group\[(\d+)\]\.u_lane$} $name -> group]} {
        error "skew_report: lane instance $name has no group number"
    }
    dict set lanes $group $name
}
if {[dict size $lanes] != 8} {
    error "skew_report: [dict size $lanes] lane instances, not 8"
}

# Wires before the constraints, which pick the register that the port
# budgets count from as they are read, and again after them, for their port
# loads (as in flat_timing.tcl)
proc read_wires {lanes} {
    read_spef $::env(CFEC_TOP_SPEF)
    dict for {group lane} $lanes {
        read_spef -path $lane $::env(CFEC_LANE_SPEF)
    }
}
read_wires $lanes
set ::clock_tree_built 1
read_sdc $::env(CFEC_SDC)
set_propagated_clock [all_clocks]
read_wires $lanes

# The lanes' FIFO crossings are left unbounded here, because no path from an
# rx pin or to a tx pin runs through them.

source scripts/clock_report.tcl
source scripts/tx_window.tcl

puts "figure corner $corner"
puts "figure mode func"
puts "figure top_wires $::env(CFEC_TOP_WIRES)"
puts "figure top_spef [file tail $::env(CFEC_TOP_SPEF)]"
puts "figure lane_spef [file tail $::env(CFEC_LANE_SPEF)]"
puts "figure lane_instances [dict size $lanes]"

# Drivers without parasitics, leaving out nets that nothing reads and tie
# cells' nets
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set phy_ports 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Found \d+ } $name]} {
        continue
    }
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
        set driver [get_ports -quiet $name]
    }
    if {![llength $driver]} {
        error "skew_report: no driver $name of the annotation report"
    }
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver] -filter "direction == input"]
    # A port drives from no cell of the top (flat, the timer gives the cells
    # on its net inside a lane)
    set cell [expr {[llength [get_pins -quiet $name]] ? [get_cells -quiet -of_objects $driver] : {}}]
    if {![llength $loads] || ([llength $cell] && [string match TIE* [get_property $cell ref_name]])} {
        continue
    }
    # PHY ports are drawn on their lane's pins and have no wire of the top
    if {![llength $cell] && [regexp {^(rx_data|rx_grade|rx_fclk|tx_clk|rx_rst_n|tx_rst_n)\[\d+\]$} $name]} {
        incr phy_ports
        continue
    }
    incr unannotated
}
puts "figure unannotated_drivers $unannotated"
puts "figure phy_ports_without_top_wire $phy_ports"

proc group_ports {name width group} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$name\[[expr {$width * $group + $bit}]\]"
    }
    return [get_ports $names]
}

proc midway {object transition} {
    set late  [pin_time $object arrival_max_$transition]
    set early [pin_time $object arrival_min_$transition]
    return [expr {($late + $early) / 2.0}]
}

# -----------------------------------------------------------------------------
# Capture banks (rx_fclk_g)
# -----------------------------------------------------------------------------

dict for {group lane} $lanes {
    set receive [concat [group_ports rx_data 80 $group] [group_ports rx_grade 10 $group]]
    set clock_pins [port_register_pins from $receive rx_fclk_$group]
    foreach pin $clock_pins {
        set flop [get_full_name [get_cells -of_objects $pin]]
        puts [format "capture %s %s %.1f" $group $flop [clock_arrival $pin]]
    }
    report_sinks rx_capture.$group $clock_pins

    set worst_setup ""
    set worst_hold ""
    foreach port $receive {
        set setup [pin_time $port slack_max]
        set hold  [pin_time $port slack_min]
        puts [format "port %s %s %.1f %.1f" $group [get_full_name $port] $setup $hold]
        if {$worst_setup eq "" || $setup < $worst_setup} {
            set worst_setup $setup
        }
        if {$worst_hold eq "" || $hold < $worst_hold} {
            set worst_hold $hold
        }
    }
    puts "figure rx_pins.$group.pins [llength $receive]"
    puts [format "figure rx_pins.%s.setup_slack %.1f" $group $worst_setup]
    puts [format "figure rx_pins.%s.hold_slack %.1f" $group $worst_hold]
}

# -----------------------------------------------------------------------------
# Launch banks and forwarded clocks (tx_clk_g)
# -----------------------------------------------------------------------------

# Data pins count from the rising edge of tx_clk at its pin. tx_fwd_clk falls
# on that edge and rises on the falling one, and each of its edges counts
# from the tx_clk edge that makes it. The falling edge of tx_clk is taken at
# half the period, as the constraints give tx_clk no waveform.
dict for {group lane} $lanes {
    set transmit [group_ports tx_data 80 $group]
    foreach port $transmit {
        puts [format "launch %s %s %.1f %.1f %.1f %.1f" $group [get_full_name $port] \
                  [midway $port rise] [midway $port fall] \
                  [pin_time $port slack_max] [pin_time $port slack_min]]
    }

    set forward [get_ports "tx_fwd_clk\[$group\]"]
    set period  [get_property [get_clocks tx_clk_$group] period]
    set rise    [expr {fmod([midway $forward rise] - $period / 2.0, $period)}]
    set fall    [expr {fmod([midway $forward fall], $period)}]
    puts [format "forward %s %s %.1f %.1f" $group [get_full_name $forward] $rise $fall]

    report_tx_window window.$group $transmit $forward tx_fwd_clk_$group
}

puts "figure done 1"
