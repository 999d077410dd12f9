# =============================================================================
# flat_timing.tcl  Flat timing of the top with its eight lanes
# =============================================================================

# The top's netlist is linked with the lane's netlist under every lane
# instance, and each lane instance gets the lane's parasitics. CFEC_CORNER
# (slow or fast) and CFEC_MODE (func or shift) pick the session, CFEC_SDC the
# top's constraints of that mode. CFEC_TOP_NETLIST, CFEC_TOP_SPEF,
# CFEC_LANE_NETLIST and CFEC_LANE_SPEF name the inputs, and CFEC_TOP_WIRES
# says whether the top's wires are extracted or estimated. One corner is
# loaded, so that the forwarded clocks' latency is that corner's alone. Run
# from the project root.
#
# Every figure is printed as "figure NAME VALUE" in ps, and the worst path
# of each path class as "path CHECK CLASS SLACK STARTPOINT ENDPOINT".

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
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

read_verilog $::env(CFEC_LANE_NETLIST)
read_verilog $::env(CFEC_TOP_NETLIST)
link_design cfec_top

# Lane instances by group, from the generate block's name
set lanes {}
foreach cell [get_cells -filter "ref_name == cfec_lane" *] {
    set name [get_full_name $cell]
    if {![regexp {^g_group\[(\d+)\]\.u_lane$} $name -> group]} {
        error "flat_timing: lane instance $name has no group number"
    }
    dict set lanes $group $name
}
if {[dict size $lanes] != 8} {
    error "flat_timing: [dict size $lanes] lane instances, not 8"
}

# Wires before the constraints: the port budgets count from the register
# whose clock arrives nearest the mean, which the constraints pick as they
# are read, and without the wires they picked one whose extracted arrival
# lay 17.7 ps from sign-off's reference at SS. The wires are read again
# after the constraints, whose port loads they would otherwise mistime.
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

# -----------------------------------------------------------------------------
# Lane crossings
# -----------------------------------------------------------------------------

# The top's constraints leave the lanes' FIFO crossings to the lane's own,
# which this session does not read. They are given again here for each
# instance, with the same bound of one core_clk period from the launching
# clock pin and no hold check. The lanes' reset inputs come straight from
# the top's reset ports, which the top's constraints already bound.
set crossing_bound [get_property [get_clocks core_clk] period]
dict for {group lane} $lanes {
    set synchronizers [get_pins [list $lane/u_rx_fifo/*/meta*/D $lane/u_tx_fifo/*/meta*/D]]
    set_max_delay $crossing_bound -ignore_clock_latency -to $synchronizers
    set_false_path -hold -to $synchronizers

    set receive_entries  [get_cells $lane/u_rx_fifo/g_entry*word*]
    set transmit_entries [get_cells $lane/u_tx_fifo/g_entry*word*]
    set_max_delay $crossing_bound -ignore_clock_latency -from $receive_entries -to [get_clocks core_clk]
    set_max_delay $crossing_bound -ignore_clock_latency -from $transmit_entries -to [get_clocks tx_clk_$group]
    set_false_path -hold -from $receive_entries -to [get_clocks core_clk]
    set_false_path -hold -from $transmit_entries -to [get_clocks tx_clk_$group]
}

source scripts/clock_report.tcl
source scripts/tx_window.tcl

puts "figure corner $corner"
puts "figure mode $mode"
puts "figure top_wires $::env(CFEC_TOP_WIRES)"
puts "figure top_spef [file tail $::env(CFEC_TOP_SPEF)]"
puts "figure lane_spef [file tail $::env(CFEC_LANE_SPEF)]"
puts "figure lane_instances [dict size $lanes]"

# Drivers left without parasitics. Nets that nothing reads and the constant
# nets of tie cells, which placement estimates skip, are not counted.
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
        error "flat_timing: no driver $name of the annotation report"
    }
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver] -filter "direction == input"]
    # A port drives from no cell of the top: asked for the cells of a port,
    # the timer gives those on its net inside a lane, such as the two that
    # the lane's tx_clk pin drives.
    set cell [expr {[llength [get_pins -quiet $name]] ? [get_cells -quiet -of_objects $driver] : {}}]
    if {![llength $loads] || ([llength $cell] && [string match TIE* [get_property $cell ref_name]])} {
        continue
    }
    # The PHY ports are drawn on their lane's own pins (specification section
    # 9.3) and have no wire of the top, which the top's extraction leaves out.
    if {![llength $cell] && [regexp {^(rx_data|rx_grade|rx_fclk|tx_clk|rx_rst_n|tx_rst_n)\[\d+\]$} $name]} {
        incr phy_ports
        continue
    }
    incr unannotated
}
puts "figure unannotated_drivers $unannotated"
puts "figure phy_ports_without_top_wire $phy_ports"

# -----------------------------------------------------------------------------
# Slack by clock
# -----------------------------------------------------------------------------

# Worst and total negative slack over the endpoints that each clock captures,
# in every path group, with the number of failing endpoints
proc clock_slack {clock side} {
    set worst ""
    foreach path [find_timing_paths -to [get_clocks $clock] -path_delay $side \
                      -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -to [get_clocks $clock] -path_delay $side -slack_max 0 \
                      -group_path_count 100000000 -endpoint_path_count 1] {
        set total [expr {$total + [get_property $path slack]}]
        incr failing
    }
    return [list [expr {$worst eq "" ? "none" : [format %.1f $worst]}] [format %.1f $total] $failing]
}

foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    foreach {side check} {max setup min hold} {
        lassign [clock_slack $clock $side] worst total failing
        puts "figure slack.$check.$clock.wns $worst"
        puts "figure slack.$check.$clock.tns $total"
        puts "figure slack.$check.$clock.failing $failing"
    }
}

# -----------------------------------------------------------------------------
# Slack by path class
# -----------------------------------------------------------------------------

# Each endpoint's worst path falls into the first class whose rule it meets,
# by the names of its startpoint and endpoint:
#   scan            from scan_in or scan_en, to scan_out, or into SI or SE
#   resets          from a reset port, a reset synchronizer or a reset copy
#                   register, or into an asynchronous reset or set pin
#   sram_inputs     into an SRAM
#   sram_outputs    from an SRAM
#   retry_loop      between a lane and the top (the lanes' north ports)
#   retry_loop      into the retry logic or the replay buffer's registers
#   stream_hops     into the stream hops, demultiplexers or arbiters
#   register_chain  into the group registers, the register block or the
#                   AHB slave
#                   (these three by the startpoint where the endpoint lies
#                   in none of their units)
#   stream_hops     from or to the NoC ports
#   register_chain  from or to the AHB ports
#   phy             from the RX PHY pins or to the TX PHY pins
#   lane            inside one lane
#   other           the rest
set path_classes {scan resets sram_inputs sram_outputs retry_loop stream_hops register_chain phy lane other}

set srams {}
foreach cell [get_cells -hierarchical -filter "ref_name == fakeram7_64x256" *] {
    dict set srams [get_full_name $cell] 1
}

proc unit_class {cell} {
    if {[regexp {\.u_retry/|\.u_replay_buf/} $cell]} {
        return retry_loop
    }
    if {[regexp {\.u_rx_hop/|\.u_tx_hop/|u_noc_tx_demux/|u_noc_rx_arb/} $cell]} {
        return stream_hops
    }
    if {[regexp {\.u_group_regs/|^u_regs/|^u_ahb_slave/} $cell]} {
        return register_chain
    }
    return ""
}

proc path_class {start end} {
    global srams
    set start_port [expr {[string first / $start] < 0}]
    set end_port   [expr {[string first / $end] < 0}]
    set start_cell [regsub {/[^/]+$} $start ""]
    set end_cell   [regsub {/[^/]+$} $end ""]
    set end_pin    [regsub {^.*/} $end ""]
    set start_lane [regexp {^g_group\[\d+\]\.u_lane/} $start lane_of_start]
    set end_lane   [regexp {^g_group\[\d+\]\.u_lane/} $end lane_of_end]

    if {($start_port && [regexp {^scan_(in|en)} $start]) || ($end_port && [regexp {^scan_out} $end])
        || (!$end_port && $end_pin in {SI SE})} {
        return scan
    }
    if {($start_port && [regexp {^(core_rst_n|rx_rst_n|tx_rst_n|hresetn)} $start])
        || (!$start_port && [regexp {reset_sync/|hresetn_sync/|(^|[./])(group|stream)_rst_n} $start_cell])
        || (!$end_port && $end_pin in {RESETN SETN})} {
        return resets
    }
    if {!$end_port && [dict exists $srams $end_cell]} {
        return sram_inputs
    }
    if {!$start_port && [dict exists $srams $start_cell]} {
        return sram_outputs
    }
    if {!$start_port && !$end_port && $start_lane != $end_lane} {
        return retry_loop
    }
    foreach cell [list $end_cell $start_cell] port [list $end_port $start_port] {
        if {!$port && [unit_class $cell] ne ""} {
            return [unit_class $cell]
        }
    }
    if {($start_port && [string match noc_* $start]) || ($end_port && [string match noc_* $end])} {
        return stream_hops
    }
    if {($start_port && [string match ahb_* $start]) || ($end_port && [string match ahb_* $end])} {
        return register_chain
    }
    if {($start_port && [regexp {^rx_(data|grade)} $start]) || ($end_port && [regexp {^tx_data} $end])} {
        return phy
    }
    if {$start_lane && $end_lane && $lane_of_start eq $lane_of_end} {
        return lane
    }
    return other
}

# The worst path of every endpoint, the worst over the clocks that capture
# it where there are several
foreach {side check} {max setup min hold} {
    set endpoint_worst {}
    foreach path [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        set end [get_full_name [get_property $path endpoint]]
        if {[dict exists $endpoint_worst $end] && [lindex [dict get $endpoint_worst $end] 0] <= $slack} {
            continue
        }
        dict set endpoint_worst $end [list $slack [get_full_name [get_property $path startpoint]]]
    }

    set class_endpoints {}
    set class_failing {}
    set class_total {}
    set class_worst {}
    foreach class $path_classes {
        dict set class_endpoints $class 0
        dict set class_failing $class 0
        dict set class_total $class 0.0
        dict set class_worst $class ""
    }
    dict for {end entry} $endpoint_worst {
        lassign $entry slack start
        set class [path_class $start $end]
        dict incr class_endpoints $class
        if {$slack < 0} {
            dict incr class_failing $class
            dict set class_total $class [expr {[dict get $class_total $class] + $slack}]
        }
        set previous [dict get $class_worst $class]
        if {$previous eq "" || $slack < [lindex $previous 0]} {
            dict set class_worst $class [list $slack $start $end]
        }
    }

    foreach class $path_classes {
        set entry [dict get $class_worst $class]
        puts "figure class.$check.$class.endpoints [dict get $class_endpoints $class]"
        if {$entry eq ""} {
            puts "figure class.$check.$class.wns none"
        } else {
            lassign $entry slack start end
            puts [format "figure class.%s.%s.wns %.1f" $check $class $slack]
            puts [format "path %s %s %.1f %s %s" $check $class $slack $start $end]
        }
        puts [format "figure class.%s.%s.tns %.1f" $check $class [dict get $class_total $class]]
        puts "figure class.$check.$class.failing [dict get $class_failing $class]"
    }
}

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# core_clk at every lane's flops and pin, at the top's own flops, at the
# SRAMs, and over all of them. The SRAMs' clock pins are taken by name,
# because without the layout's abstracts the session cannot tell a macro
# from a register.
set lane_pins {}
set top_pins {}
dict for {instance pin} [clock_pins_by_instance core_clk] {
    if {[regexp {^g_group\[\d+\]\.u_lane/} $instance]} {
        lappend lane_pins $pin
    } elseif {![dict exists $srams $instance]} {
        lappend top_pins $pin
    }
}
set sram_pins [lmap sram [dict keys $srams] {get_pins $sram/clk}]
dict for {group lane} $lanes {
    report_sinks core_clk.lane.$group [prefix_pins core_clk $lane/]
    puts [format "figure core_clk.lane.%s.pin %.1f" $group [clock_arrival [get_pins $lane/core_clk]]]
}
report_sinks core_clk.top   $top_pins
report_sinks core_clk.sram  $sram_pins
report_sinks core_clk.block [concat $lane_pins $top_pins $sram_pins]

# Each group's capture and launch banks, found from the PHY pins
proc group_ports {name width group} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$name\[[expr {$width * $group + $bit}]\]"
    }
    return [get_ports $names]
}

dict for {group lane} $lanes {
    set receive [concat [group_ports rx_data 80 $group] [group_ports rx_grade 10 $group]]
    report_sinks rx_fclk.$group    [dict values [clock_pins_by_instance rx_fclk_$group]]
    report_sinks rx_capture.$group [port_register_pins from $receive rx_fclk_$group]
    report_sinks tx_launch.$group  [port_register_pins to [group_ports tx_data 80 $group] tx_clk_$group]
}

# -----------------------------------------------------------------------------
# Transmit window at the top's pins
# -----------------------------------------------------------------------------

# The window is a functional constraint. Scan shift times tx_data on tx_clk.
if {$mode eq "func"} {
    dict for {group lane} $lanes {
        report_tx_window window.$group [group_ports tx_data 80 $group] \
            [get_ports "tx_fwd_clk\[$group\]"] tx_fwd_clk_$group
    }
}

puts "figure done 1"
