# =============================================================================
# tx_window.tcl  Transmit data against the forwarded clock at the pins
# =============================================================================

# Sourced by lane_timing.tcl and flat_timing.tcl once the design, the
# functional constraints with propagated clocks and the parasitics are
# loaded. Figures are printed as "figure NAME VALUE" in ps.
#
# The PHY captures on the falling edge of tx_fwd_clk that the rising edge of
# tx_clk makes, so both arrivals are counted from that tx_clk edge. Each is
# taken midway between its early and late value, which takes the 5% derate
# back out. The timed window (the constraints' output delays, uncertainty
# and derates) is given by the worst slack on the data pins.

proc pin_time {object property} {
    set value [get_property $object $property]
    if {![string is double -strict $value]} {
        error "tx_window: no $property at [get_full_name $object]"
    }
    return $value
}

# NAME.pins, NAME.clock, NAME.data_latest, NAME.data_earliest, NAME.late
# (data after the clock), NAME.early (data before it), NAME.spread,
# NAME.setup_slack and NAME.hold_slack
proc report_tx_window {name data_ports clock_port clock} {
    if {![llength $data_ports]} {
        error "tx_window: $name has no data pins"
    }
    set period [get_property [get_clocks $clock] period]
    set late  [pin_time $clock_port arrival_max_fall]
    set early [pin_time $clock_port arrival_min_fall]
    set edge  [expr {fmod(($late + $early) / 2.0, $period)}]

    set arrivals {}
    set setup_slack ""
    set hold_slack ""
    foreach port $data_ports {
        foreach transition {rise fall} {
            set late  [pin_time $port arrival_max_$transition]
            set early [pin_time $port arrival_min_$transition]
            lappend arrivals [expr {($late + $early) / 2.0}]
        }
        set setup [pin_time $port slack_max]
        set hold  [pin_time $port slack_min]
        if {$setup_slack eq "" || $setup < $setup_slack} {
            set setup_slack $setup
        }
        if {$hold_slack eq "" || $hold < $hold_slack} {
            set hold_slack $hold
        }
    }
    set latest   [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]

    puts "figure $name.pins [llength $data_ports]"
    puts [format "figure %s.clock %.1f" $name $edge]
    puts [format "figure %s.data_latest %.1f" $name $latest]
    puts [format "figure %s.data_earliest %.1f" $name $earliest]
    puts [format "figure %s.late %.1f" $name [expr {$latest - $edge}]]
    puts [format "figure %s.early %.1f" $name [expr {$edge - $earliest}]]
    puts [format "figure %s.spread %.1f" $name [expr {$latest - $earliest}]]
    puts [format "figure %s.setup_slack %.1f" $name $setup_slack]
    puts [format "figure %s.hold_slack %.1f" $name $hold_slack]
}
