# =============================================================================
# clock_tree.tcl  Top SRAM clocks, constraints after the tree, repair
# =============================================================================

source $::env(CFEC_ROOT)/flow/cfec_top/route_common.tcl
cfec_clock_wires

# -----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# -----------------------------------------------------------------------------

# Nearest net up the tree with the same polarity, or NULL at the port
proc cfec_parent_net {net} {
    set inverted 0
    while {1} {
        set driver [cfec_driver $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        set inverted [expr {$inverted ^ [cfec_is_inverter $inst]}]
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL" || !$inverted} {
            return $net
        }
    }
}

# Late arrival at the slow corner where the net's driver switches
proc cfec_net_arrival {net} {
    set driver [cfec_driver $net]
    return [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] \
                arrival_max_rise]
}

proc cfec_sram_arrival {name} {
    return [get_property [get_pins $name/clk] arrival_max_rise]
}

# Each SRAM gets a clock buffer of its own beside its clock pin, fed from the
# ungated tree one level above the leaf whose driver stands nearest. The
# nearest leaf alone is 20 to 40 um away and clocked the SRAMs about 30 ps
# after the registers, which the SRAM's 50 ps of hold turned into four hold
# buffers on every input. A level higher, without the buffer, the SRAMs'
# wire loaded the tree and spread the registers by 77 ps.
proc cfec_hang_srams {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    set arrivals {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {$cell ne "cfec_lane" && $cell ne $::env(CFEC_SRAM_MASTER)} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    lassign [cfec_stats $arrivals] count low high mean
    puts [format "SRAM clock: registers at %.1f ps on average" $mean]

    # Leaves are the nets that clock registers late in the tree. Some nets
    # near the root clock a few registers too, and would clock an SRAM
    # hundreds of ps early.
    set leaves {}
    foreach {net inverted} [cfec_buffered_clock_nets core_clk] {
        set driver [cfec_driver $net]
        if {$inverted || $driver eq "NULL"
            || [cfec_net_arrival $net] < $mean - 2 * $::env(CFEC_SRAM_CLOCK_STEP)} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && ![cfec_is_repeater $inst]
                && ![string match ICG* [[$inst getMaster] getName]]} {
                lassign [$driver getAvgXY] ok x y
                lappend leaves $net $x $y
                break
            }
        }
    }

    set index 0
    foreach name $::cfec_sram_clocks {
        set pin [[$block findInst $name] findITerm clk]
        lassign [$pin getAvgXY] ok pin_x pin_y
        set best ""
        foreach {net x y} $leaves {
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "clock_tree: no register leaf for $name"
        }
        # A parent far up the tree, as near the trunk, would clock the SRAM
        # too early, so only one ordinary level is climbed.
        set parent [cfec_parent_net $best]
        if {$parent ne "NULL" && [$parent getName] ne "core_clk"
            && [cfec_net_arrival $best] - [cfec_net_arrival $parent] < $::env(CFEC_SRAM_CLOCK_STEP)} {
            set best $parent
        }
        $pin connect $best
        set sta_name [string map {\\ {}} $name]
        insert_buffer -buffer_cell $::env(CFEC_SRAM_CLOCK_BUFFER) -load_pins [get_pins $sta_name/clk] \
            -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
            -buffer_name sram_clock_$index -net_name sram_clock_$index
        incr index
    }
    detailed_placement
    estimate_parasitics -placement

    # Where the wire from the feeding net still makes an SRAM late, its
    # buffer climbs the tree while that brings it closer to the registers'
    # mean less CFEC_SRAM_CLOCK_LEAD.
    set target [expr {$mean - $::env(CFEC_SRAM_CLOCK_LEAD)}]
    foreach name $::cfec_sram_clocks {
        set sta_name [string map {\\ {}} $name]
        set pin [[$block findInst $name] findITerm clk]
        set buffer [[cfec_driver [$pin getNet]] getInst]
        set input [lindex [lmap iterm [$buffer getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}
        }] 0]
        set arrival [cfec_sram_arrival $sta_name]
        set levels 0
        while {$arrival > $target} {
            set feed [$input getNet]
            set parent [cfec_parent_net $feed]
            if {$parent eq "NULL" || [$parent getName] eq "core_clk"} {
                break
            }
            $input disconnect
            $input connect $parent
            estimate_parasitics -placement
            set higher [cfec_sram_arrival $sta_name]
            if {abs($higher - $target) >= abs($arrival - $target)} {
                $input disconnect
                $input connect $feed
                estimate_parasitics -placement
                break
            }
            set arrival $higher
            incr levels
        }
        puts [format "SRAM clock: %s at %.1f ps, %d levels climbed" $sta_name $arrival $levels]
    }
}

cfec_hang_srams

# -----------------------------------------------------------------------------
# Constraints after the tree
# -----------------------------------------------------------------------------

# Port budgets count from the built tree's mean arrival, so the constraints
# are read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(CFEC_SDC)
set_propagated_clock [all_clocks]
cfec_clock_wires
estimate_parasitics -placement
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

puts "Clock tree before repair"
cfec_report_clocks
cfec_report_slack

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

set ::env(SETUP_SLACK_MARGIN) $::env(CFEC_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN)  $::env(CFEC_HOLD_MARGIN)
repair_timing_helper
detailed_placement
estimate_parasitics -placement

puts "Clock tree after repair"
cfec_report_clocks
cfec_report_slack
