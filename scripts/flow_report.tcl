# =============================================================================
# flow_report.tcl  Placement, supply, routing and slack figures of a level
# =============================================================================

# Run from the project root by scripts/check_flow.py, which reads the lines
# that start with "figure". The design comes from CFEC_DEF, or from
# CFEC_NETLIST and CFEC_TOP. CFEC_SDC is empty in a session that judges the
# layout alone. CFEC_CLOCKS is ideal before the tree, and built after it:
# the SDC is then read with ::clock_tree_built set, so that port delays
# count from the tree's mean arrival, and every clock is propagated.

foreach lef $::env(CFEC_LEFS) {
    read_lef $lef
}
foreach lib $::env(CFEC_LIBS) {
    read_liberty $lib
}
if {$::env(CFEC_DEF) ne ""} {
    read_def $::env(CFEC_DEF)
} else {
    read_verilog $::env(CFEC_NETLIST)
    link_design $::env(CFEC_TOP)
}

set work $::env(CFEC_WORK)

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# -----------------------------------------------------------------------------
# Constraints and parasitics
# -----------------------------------------------------------------------------

if {$::env(CFEC_SDC) ne ""} {
    if {$::env(CFEC_CLOCKS) eq "built"} {
        set ::clock_tree_built 1
    }
    puts "figure sdc begin"
    if {[catch {read_sdc $::env(CFEC_SDC)} message]} {
        puts "figure sdc_error [string map {\n { }} $message]"
    }
    puts "figure sdc end"
    if {$::env(CFEC_CLOCKS) ne "ideal"} {
        set_propagated_clock [all_clocks]
    }

    write_sdc -no_timestamp $work/constraints.sdc
    set constraints 0
    foreach line [split [read_text $work/constraints.sdc] \n] {
        if {[regexp {^[a-z]} $line]} {
            incr constraints
        }
    }
    puts "figure constraints $constraints"

    if {$::env(CFEC_SPEF) ne ""} {
        read_spef $::env(CFEC_SPEF)

        # Port budgets count from the register whose clock arrives nearest
        # the mean, which the constraints pick as they are read. They are
        # read again on the wires, as sign-off reads them, and the wires once
        # more for the constraints' port loads.
        if {$::env(CFEC_CLOCKS) eq "built"} {
            if {[catch {read_sdc $::env(CFEC_SDC)} message]} {
                puts "figure sdc_error [string map {\n { }} $message]"
            }
            set_propagated_clock [all_clocks]
            read_spef $::env(CFEC_SPEF)
        }

        # Drivers without parasitics, counted where the net has a load
        set annotation_file $work/annotation.rpt
        report_parasitic_annotation -report_unannotated > $annotation_file
        set unannotated 0
        set first ""
        foreach line [split [read_text $annotation_file] \n] {
            set name [string trim $line]
            if {$name eq "" || [string match "Found *" $name]} {
                continue
            }
            set pin [get_pins -quiet $name]
            if {![llength $pin]} {
                set pin [get_ports -quiet $name]
            }
            if {![llength $pin]} {
                puts "figure unannotated_unknown $name"
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            if {![llength $net]} {
                continue
            }
            set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
            set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
            if {[llength $loads] + [llength $outputs]} {
                incr unannotated
                if {$first eq ""} {
                    set first $name
                }
            }
        }
        puts "figure unannotated_loads $unannotated $first"
    } else {
        source $::env(CFEC_RC)
        estimate_parasitics -placement
    }

    # With ideal clocks OpenSTA takes a block's inside insertion, the clock
    # tree path of its Liberty, at the slew that the unbuffered clock net
    # gives the block's clock pin. At placement that is several ns, far past
    # the table, and the lanes' core_clk insertion came out near ten times
    # its value at a built tree's slew. The block clock pins get the clocks'
    # own transition instead, as the registers' clock pins and checks do.
    if {$::env(CFEC_CLOCKS) eq "ideal"} {
        set block_clock_pins {}
        foreach cell [get_cells -quiet -hierarchical -filter "is_macro == 1"] {
            foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                if {[sta::is_clock $pin]} {
                    lappend block_clock_pins $pin
                }
            }
        }
        if {[llength $block_clock_pins]} {
            foreach edge {rise fall} {
                foreach side {min max} {
                    set slew 0.0
                    foreach clock [all_clocks] {
                        set slew [expr {max($slew, [sta::time_sta_ui [$clock slew $edge $side]])}]
                    }
                    set_assigned_transition -$edge -$side $slew $block_clock_pins
                }
            }
        }
        puts "Block clock pins at the ideal slew: [llength $block_clock_pins]"

        # With ideal clocks tx_fwd_clk reaches its port together with the
        # launch flops' clock, so its window fails by the whole delay that
        # the tree step adds to centre it. Each forwarded clock therefore
        # gets the insertion that its routed level gives it, less the launch
        # side's clock arrival that ideal clocks leave out (the tx_clk tree
        # to the launch flops in the lane, the lane view's clock tree path at
        # the top, and the input driver in both). The figures were measured
        # at the slow corner on each level's routed database with extracted
        # wires. Setup takes the forwarded clock early against the latest
        # launch, and hold takes it late against the earliest.
        #
        #   level      tx_fwd_clk      launch side     setup (min)  hold (max)
        #              early / late    late / early
        #   cfec_lane  135.6 / 156.3   77.1 / 60.2     58.5         96.1
        #   cfec_top   135.8 / 156.6   75.0 / 62.4     60.8         94.2
        set forwarded_latency {
            cfec_lane {58.5 96.1}
            cfec_top  {60.8 94.2}
        }
        set design [[ord::get_db_block] getName]
        if {[dict exists $forwarded_latency $design]} {
            lassign [dict get $forwarded_latency $design] early late
            foreach clock [all_clocks] {
                if {![get_property $clock is_generated]} {
                    continue
                }
                foreach source [get_property $clock sources] {
                    set port [get_ports -quiet [get_full_name $source]]
                    if {[llength $port] && [get_property $port direction] eq "output"} {
                        set_clock_latency -min $early $clock
                        set_clock_latency -max $late $clock
                        puts "Forwarded clock [get_name $clock] at $early / $late ps"
                    }
                }
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Endpoints and clocks
# -----------------------------------------------------------------------------

if {$::env(CFEC_SDC) ne ""} {
    set setup_file $work/check_setup.rpt
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks -loops > $setup_file
    set setup_text [read_text $setup_file]
    puts "figure check_setup $setup_file"
    puts "figure endpoints [sta::endpoint_count]"

    # Output ports on which a generated clock is defined (a forwarded clock)
    foreach clock [all_clocks] {
        if {![get_property $clock is_generated]} {
            continue
        }
        foreach source [get_property $clock sources] {
            set port [get_ports -quiet [get_full_name $source]]
            if {[llength $port] && [get_property $port direction] eq "output"} {
                puts "figure clock_port [get_full_name $port]"
            }
        }
    }

    # OpenSTA passes no rising edge through a clock gate whose enable or
    # test enable is held at 1, so the registers behind it and the paths
    # that they launch show as unconstrained, although sign-off times them.
    # Where a gate is held, the input ports under case analysis are released
    # and the check is run again, and each endpoint that is constrained then
    # is listed.
    set held 0
    foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
        foreach enable {ENA SE} {
            set pin [get_pins -quiet [get_full_name $gate]/$enable]
            if {[llength $pin] && [sta::pin_sim_logic_value $pin] eq "1"} {
                set held 1
            }
        }
    }

    proc unconstrained_endpoints {text} {
        set names {}
        set listing 0
        foreach line [split $text \n] {
            if {[regexp {^Warning: There (are|is) \d+ unconstrained endpoint} $line]} {
                set listing 1
            } elseif {$listing && [regexp {^  (\S+)$} $line -> name]} {
                dict set names $name 1
            } else {
                set listing 0
            }
        }
        return $names
    }

    if {$held} {
        set cases {}
        foreach port [all_inputs] {
            set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
            if {$value ne "X"} {
                dict set cases [get_full_name $port] $value
                unset_case_analysis $port
            }
        }
        set released_file $work/check_setup_released.rpt
        check_setup -verbose -unconstrained_endpoints > $released_file
        set released [unconstrained_endpoints [read_text $released_file]]
        dict for {name value} $cases {
            set_case_analysis $value [get_ports $name]
        }
        foreach name [dict keys [unconstrained_endpoints $setup_text]] {
            if {![dict exists $released $name]} {
                puts "figure held_open $name"
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Placement and macros
# -----------------------------------------------------------------------------

if {$::env(CFEC_LAYOUT)} {
    set block [ord::get_db_block]
    set unplaced 0
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            incr unplaced
        }
    }
    puts "figure unplaced_instances $unplaced"

    # Macros placed and fixed, inside the die, on the manufacturing grid,
    # and clear of each other
    set die  [$block getDieArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
    }]
    set illegal {}
    foreach inst $macros {
        set box [$inst getBBox]
        if {![$inst isPlaced]} {
            lappend illegal "[$inst getName] not placed"
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
            [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            lappend illegal "[$inst getName] outside the die"
        }
        if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
            lappend illegal "[$inst getName] off the grid"
        }
        foreach other $macros {
            if {$other eq $inst || [$other getName] < [$inst getName]} {
                continue
            }
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend illegal "[$inst getName] overlaps [$other getName]"
            }
        }
    }
    puts "figure macros [llength $macros] illegal [llength $illegal] [lindex $illegal 0]"

    puts "figure check_placement begin"
    if {[catch {check_placement -verbose} message]} {
        puts "figure check_placement_error $message"
    }
    puts "figure check_placement end"

    # -------------------------------------------------------------------------
    # Supply
    # -------------------------------------------------------------------------

    set unconnected 0
    set first ""
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr unconnected
                if {$first eq ""} {
                    set first "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    puts "figure unconnected_supply_pins $unconnected $first"

    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            puts "figure power_grid $net fail [string map {\n { }} $message]"
        } else {
            puts "figure power_grid $net pass"
        }
    }

    # -------------------------------------------------------------------------
    # Routing
    # -------------------------------------------------------------------------

    # Pin shapes of a net's ports and instance pins, one list of
    # {layer x0 y0 x1 y1 ...} for each, in die coordinates
    proc terminal_shapes {net} {
        set terminals {}
        foreach bterm [$net getBTerms] {
            set shapes {}
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            }
            lappend terminals $shapes
        }
        foreach iterm [$net getITerms] {
            set transform [[$iterm getInst] getTransform]
            set shapes {}
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [$box getTechLayer]
                    if {$layer eq "NULL"} {
                        continue
                    }
                    set low [odb::new_Point [$box xMin] [$box yMin]]
                    set high [odb::new_Point [$box xMax] [$box yMax]]
                    $transform apply $low
                    $transform apply $high
                    lappend shapes [$layer getName] [expr {min([$low x], [$high x])}] \
                        [expr {min([$low y], [$high y])}] [expr {max([$low x], [$high x])}] \
                        [expr {max([$low y], [$high y])}]
                }
            }
            lappend terminals $shapes
        }
        return $terminals
    }

    proc shapes_touch {first second} {
        foreach {layer x0 y0 x1 y1} $first {
            foreach {other u0 v0 u1 v1} $second {
                if {$layer eq $other && $x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1} {
                    return 1
                }
            }
        }
        return 0
    }

    # 1 where the pin shapes alone join every terminal of the net, as where a
    # port is drawn on a block's pin on the same layer
    proc joined_by_shapes {net} {
        set terminals [terminal_shapes $net]
        set reached [list [lindex $terminals 0]]
        set waiting [lrange $terminals 1 end]
        set grown 1
        while {$grown && [llength $waiting]} {
            set grown 0
            set still {}
            foreach shapes $waiting {
                set touches 0
                foreach joined $reached {
                    if {[shapes_touch $shapes $joined]} {
                        set touches 1
                        break
                    }
                }
                if {$touches} {
                    lappend reached $shapes
                    set grown 1
                } else {
                    lappend still $shapes
                }
            }
            set waiting $still
        }
        return [expr {![llength $waiting]}]
    }

    # Signal nets with two pins or more. Their names go to CFEC_NETS where it
    # is given, for the comparison with the extracted parasitics. A net
    # without wires counts as unrouted unless its pin shapes join all its
    # terminals.
    if {$::env(CFEC_NETS) ne ""} {
        set net_file [open $::env(CFEC_NETS) w]
    }
    set signal_nets 0
    set unrouted 0
    set joined 0
    set first ""
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        incr signal_nets
        if {[info exists net_file]} {
            puts $net_file [$net getName]
        }
        if {[$net getWire] ne "NULL"} {
            continue
        }
        if {[joined_by_shapes $net]} {
            incr joined
        } else {
            incr unrouted
            if {$first eq ""} {
                set first [$net getName]
            }
        }
    }
    if {[info exists net_file]} {
        close $net_file
    }
    puts "Nets joined by their pin shapes alone: $joined"
    puts "figure signal_nets $signal_nets"
    puts "figure unrouted_nets $unrouted $first"
}

# -----------------------------------------------------------------------------
# Slack by path group
# -----------------------------------------------------------------------------

# Each path group is reported to a file of its own and read back: clocks,
# and the groups of max-delay bounds, gated clocks and asynchronous checks.
if {$::env(CFEC_SDC) ne ""} {
    set report_file $work/path_group.rpt
    foreach group [lsort [sta::path_group_names]] {
        if {$group eq "unconstrained"} {
            continue
        }
        foreach {side check} {max setup min hold} {
            report_checks -path_group [list $group] -path_delay $side -format end -group_path_count 1 \
                -digits 1 > $report_file
            set slack none
            foreach line [split [read_text $report_file] \n] {
                if {[regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> value]} {
                    set slack $value
                }
            }
            puts "figure slack $check [string map {{ } _} $group] $slack"
        }
    }
}
puts "figure done"
