# =============================================================================
# route_common.tcl  Top clock wire estimates and clock reports
# =============================================================================

# The platform prices clock wires at its mean over all layers (51 ohm/um).
# The top's branches run on M4 and M5, so they are estimated on M5, and the
# trunk on M6 and M7 is priced by its own layers.
proc cfec_clock_wires {} {
    set_wire_rc -clock -layer M5
}

# Delay cells for hold repair. The global route stage reads the platform's
# don't-use list again just before its repair, so they are freed at the call.
proc cfec_free_hold_cells {} {
    if {[llength $::env(CFEC_HOLD_CELLS)]} {
        unset_dont_use [get_lib_cells $::env(CFEC_HOLD_CELLS)]
    }
}

# -----------------------------------------------------------------------------
# Clock nets
# -----------------------------------------------------------------------------

# Output pin of the instance that drives a net
proc cfec_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# 1 for a buffer or inverter of a clock tree
proc cfec_is_repeater {inst} {
    return [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
}

proc cfec_is_inverter {inst} {
    return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

# Nets of a clock's tree reached from its port through buffers and
# inverters alone, as {net inverted ...}
proc cfec_buffered_clock_nets {port} {
    set block [ord::get_db_block]
    set nets {}
    set queue [list [[$block findBTerm $port] getNet] 0]
    while {[llength $queue]} {
        lassign $queue net inverted
        set queue [lrange $queue 2 end]
        lappend nets $net $inverted
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![cfec_is_repeater $inst]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet] [expr {$inverted ^ [cfec_is_inverter $inst]}]
                }
            }
        }
    }
    return $nets
}

# -----------------------------------------------------------------------------
# Lane insertion
# -----------------------------------------------------------------------------

# Clock tree delay inside the lane at one clock pin, from the lane's view of
# the given corner (max_clock_tree_path, rising edge), at the pin's slew
proc cfec_lane_insertion {corner pin slew} {
    set file [file join $::env(CFEC_LANE_VIEWS) cfec_lane_$corner.lib]
    set text [read [set channel [open $file]]][close $channel]
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        error "route_common: no pin $pin in $file"
    }
    set end [string first "pin(" $text [expr {$start + 1}]]
    set body [string map {" " "" "\n" ""} [string range $text $start [expr {$end < 0 ? "end" : $end}]]]
    if {![regexp {max_clock_tree_path;cell_rise\((\w+)\)\{values\("([-\d.,]+)"\)} $body -> template values]} {
        return 0.0
    }
    set values [split $values ,]
    if {$template eq "scalar"} {
        return [lindex $values 0]
    }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([-\d.,]+)"\)}]
    if {![regexp $pattern $text -> index]} {
        error "route_common: no template $template in $file"
    }
    set index [split $index ,]
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# -----------------------------------------------------------------------------
# Clock report
# -----------------------------------------------------------------------------

proc cfec_stats {values} {
    set count [llength $values]
    if {!$count} {
        return [list 0 - - - -]
    }
    set sorted [lsort -real $values]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    return [list $count $low $high [expr {$total / $count}] [expr {$high - $low}]]
}

proc cfec_stats_line {label stats} {
    lassign $stats count low high mean spread
    if {!$count} {
        return [format "  %-28s %6d" $label 0]
    }
    return [format "  %-28s %6d %8.1f %8.1f %8.1f %8.1f" $label $count $low $high $mean $spread]
}

# Late rising arrival at the clock pins of core_clk and hclk, split into the
# top's registers, the lanes (with their inside insertion added) and the
# SRAMs, at the slow corner's view.
proc cfec_report_clocks {{corner slow}} {
    puts "Clock arrival (ps, late, rising); lane registers add the lane's own insertion"
    puts [format "  %-28s %6s %8s %8s %8s %8s" sinks count min max mean spread]
    foreach clock {core_clk hclk} {
        set registers {}
        set lanes {}
        set lane_pins {}
        set srams {}
        set by_group {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            set arrival [get_property $pin arrival_max_rise]
            set cell [get_property [get_cells -of_objects $pin] ref_name]
            if {$cell eq "cfec_lane" && [get_property $pin lib_pin_name] ne "core_clk"} {
                continue
            } elseif {$cell eq "cfec_lane"} {
                lappend lane_pins $arrival
                set insertion [cfec_lane_insertion $corner core_clk [get_property $pin slew_max_rise]]
                lappend lanes [expr {$arrival + $insertion}]
                lappend by_group [list [get_full_name $pin] [format "%.1f" $arrival]]
            } elseif {$cell eq $::env(CFEC_SRAM_MASTER)} {
                lappend srams $arrival
            } else {
                lappend registers $arrival
            }
        }
        puts [cfec_stats_line "$clock top registers" [cfec_stats $registers]]
        if {[llength $lanes]} {
            puts [cfec_stats_line "$clock lane pins" [cfec_stats $lane_pins]]
            puts [cfec_stats_line "$clock lane registers" [cfec_stats $lanes]]
            set arrivals [lmap entry [lsort -dictionary -index 0 $by_group] {lindex $entry 1}]
            puts "  $clock lane pins by group: [join $arrivals { }]"
        }
        if {[llength $srams]} {
            puts [cfec_stats_line "$clock SRAMs" [cfec_stats $srams]]
        }
        set all [concat $registers $lanes $srams]
        puts [cfec_stats_line "$clock all sinks" [cfec_stats $all]]
    }
}

# -----------------------------------------------------------------------------
# Slack report
# -----------------------------------------------------------------------------

# Worst slack, total negative slack and failing ends of a path group
proc cfec_group_slack {group side corner} {
    with_output_to_variable text {
        report_checks -path_group $group -path_delay $side -corner $corner -format end \
            -group_path_count 100000 -digits 1
    }
    set worst ""
    set total 0.0
    set failing 0
    foreach line [split $text \n] {
        if {[regexp {\s(-?[\d.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
    }
    return [list [expr {$worst eq "" ? "-" : $worst}] $total $failing]
}

# Setup at the slow corner and hold at the fast one, by clock
proc cfec_report_slack {} {
    puts [format "%-14s %9s %11s %6s %9s %11s %6s" group "setup ws" "setup tns" fails \
              "hold ws" "hold tns" fails]
    set groups [lsort [lmap clock [all_clocks] {get_name $clock}]]
    lappend groups asynchronous
    foreach group $groups {
        lassign [cfec_group_slack $group max slow] setup_worst setup_total setup_failing
        lassign [cfec_group_slack $group min fast] hold_worst hold_total hold_failing
        if {$setup_worst eq "-" && $hold_worst eq "-"} {
            continue
        }
        puts [format "%-14s %9s %11.1f %6d %9s %11.1f %6d" $group $setup_worst $setup_total \
                  $setup_failing $hold_worst $hold_total $hold_failing]
    }
}
