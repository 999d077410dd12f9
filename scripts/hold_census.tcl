# =============================================================================
# hold_census.tcl  Hold buffer netlists and hold slack for the census
# =============================================================================

# Run from the root of the release's checkout. CFEC_CENSUS_STEP names the
# step: names lists the hold buffers of CFEC_DB, netlist writes its cells and
# nets, timing writes the hold slack of every endpoint under
# CFEC_SLACK_BOUND (ps) at CFEC_CORNER and reports the paths to the pins
# listed in CFEC_PATHS. Results go to CFEC_OUT.

set step     $::env(CFEC_CENSUS_STEP)
set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform

# Repair names a hold buffer holdN, after the module path of the cell that
# it was placed for. Registers of the design may start with hold too.
proc is_hold_buffer {inst} {
    return [expr {[string match hold* [regsub {.*/} [$inst getName] {}]]
                  && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]}]
}

proc net_pins {net} {
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
        set pin [[$iterm getInst] getName]:[[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            lappend drivers $pin
        } elseif {[$iterm isInputSignal]} {
            lappend loads $pin
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend drivers port:[$bterm getName]
        } else {
            lappend loads port:[$bterm getName]
        }
    }
    return [list $drivers $loads]
}

# -----------------------------------------------------------------------------
# Hold buffers of a database
# -----------------------------------------------------------------------------

if {$step eq "names"} {
    read_db $::env(CFEC_DB)
    set out [open $::env(CFEC_OUT) w]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_hold_buffer $inst]} {
            puts $out "hold [$inst getName] [[$inst getMaster] getName]"
        } elseif {[string match hold* [regsub {.*/} [$inst getName] {}]]} {
            puts $out "named [$inst getName] [[$inst getMaster] getName]"
        }
    }
    close $out
}

# -----------------------------------------------------------------------------
# Cells and nets
# -----------------------------------------------------------------------------

if {$step eq "netlist"} {
    read_db $::env(CFEC_DB)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set out [open $::env(CFEC_OUT) w]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" && ![$master isBlock]} {
            continue
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        puts $out [format "inst\t%s\t%s\t%.5f\t%d\t%d" [$inst getName] [$master getName] $area \
                       [$master isSequential] [$master isBlock]]
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        lassign [net_pins $net] drivers loads
        puts $out "net\t[$net getName]\t[join $drivers { }]\t[join $loads { }]"
    }
    close $out
}

# -----------------------------------------------------------------------------
# Hold slack at one corner
# -----------------------------------------------------------------------------

# One corner per session, as the lane's views are written
proc read_libraries {level corner} {
    set process [dict get {slow SS fast FF} $corner]
    set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    foreach vt {RVT LVT SLVT} {
        foreach library [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                             OA_${vt}_${process}_nldm_211120.lib.gz SEQ_${vt}_${process}_nldm_220123.lib \
                             SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
            read_liberty $libraries/asap7sc7p5t_$library
        }
    }
    if {$level eq "top"} {
        read_liberty $libraries/fakeram7_64x256.lib
        read_liberty $::env(CFEC_LANE_VIEWS)/cfec_lane_$corner.lib
    }
}

# Platform wire values, with clock wires priced on M5 as both levels' flows
# price them
proc estimate_wires {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
}

if {$step eq "timing"} {
    set level $::env(CFEC_LEVEL)
    read_libraries $level $::env(CFEC_CORNER)
    read_db $::env(CFEC_DB)
    set block [ord::get_db_block]

    # The joined nets of a routed database are routed again at the end.
    set parasitics $::env(CFEC_PARASITICS)
    if {$parasitics eq "reroute"} {
        global_route -start_incremental
    }

    # Hold buffers off, for the slack before repair where no database holds it
    if {[info exists ::env(CFEC_REMOVE)] && $::env(CFEC_REMOVE) ne ""} {
        set names {}
        set list [open $::env(CFEC_REMOVE)]
        while {[gets $list line] >= 0} {
            if {[string trim $line] ne ""} {
                lappend names [string trim $line]
            }
        }
        close $list
        # An empty list would take off every buffer of the design.
        if {![llength $names]} {
            error "hold_census: no buffer listed in $::env(CFEC_REMOVE)"
        }
        foreach name $names {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || ![is_hold_buffer $inst]} {
                error "hold_census: $name is not a hold buffer of the database"
            }
        }
        remove_buffers {*}$names

        # Repair leaves a hold buffer alone where it feeds a port buffer that
        # must not be touched, so those are bypassed by hand in this scratch
        # session, keeping the net that holds the port.
        set bypassed 0
        foreach name $names {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                continue
            }
            set input [[$inst findITerm A] getNet]
            set output [[$inst findITerm Y] getNet]
            if {[llength [$output getBTerms]] && [llength [$input getBTerms]]} {
                error "hold_census: $name joins two ports"
            }
            if {[llength [$output getBTerms]]} {
                lassign [list $output $input] input output
            }
            odb::dbInst_destroy $inst
            foreach iterm [$output getITerms] {
                [$iterm getInst] setDoNotTouch 0
                $iterm disconnect
                $iterm connect $input
            }
            odb::dbNet_destroy $output
            incr bypassed
        }
        puts "Hold buffers removed: [llength $names], $bypassed of them bypassed by hand"
    }

    set ::clock_tree_built 1
    read_sdc $::env(CFEC_SDC)
    set_propagated_clock [all_clocks]

    if {$parasitics eq "placement"} {
        estimate_wires
        estimate_parasitics -placement
    } elseif {$parasitics eq "global_route"} {
        # Routed afresh, with the routing stage's layers and reserves
        estimate_wires
        set top_layer [dict get {top M7 lane M6} $level]
        set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
        set_global_routing_layer_adjustment M2-$top_layer 0.25
        if {$level eq "top"} {
            set_global_routing_layer_adjustment M6 0.10
        }
        global_route -allow_congestion
        estimate_parasitics -global_routing
    } elseif {$parasitics eq "routes"} {
        estimate_wires
        estimate_parasitics -global_routing
    } elseif {$parasitics eq "reroute"} {
        estimate_wires
        global_route -end_incremental -allow_congestion
        estimate_parasitics -global_routing
    } elseif {$parasitics eq "spef"} {
        # The constraints pick the port budgets' reference register as they
        # are read, so they are read again on the extracted wires
        read_spef $::env(CFEC_SPEF)
        read_sdc $::env(CFEC_SDC)
        set_propagated_clock [all_clocks]
        read_spef $::env(CFEC_SPEF)
    } else {
        error "hold_census: unknown parasitics $parasitics"
    }

    # Endpoint, slack, data arrival, required time, startpoint and the early
    # arrival of its launching clock pin (or the port's own arrival)
    set out [open $::env(CFEC_OUT) w]
    set paths [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 \
                   -slack_max $::env(CFEC_SLACK_BOUND)]
    set launches {}
    foreach path $paths {
        set start [get_property $path startpoint]
        set launch [get_property [lindex [get_property $path points] 0] arrival]
        if {![get_property $start is_port]} {
            set cell [get_property $start instance]
            set key [get_full_name $cell]
            if {![dict exists $launches $key]} {
                dict set launches $key ""
                foreach pin [get_pins -of_objects $cell] {
                    if {[get_property $pin is_register_clock]} {
                        dict set launches $key [get_property $pin arrival_min_rise]
                        break
                    }
                }
            }
            if {[dict get $launches $key] ne ""} {
                set launch [dict get $launches $key]
            }
        }
        puts $out [format "end\t%s\t%.3f\t%.3f\t%.3f\t%s\t%.3f" \
                       [get_full_name [get_property $path endpoint]] [get_property $path slack] \
                       [get_property $path arrival] [get_property $path required] \
                       [get_full_name $start] $launch]
    }
    close $out
    puts "Hold endpoints under $::env(CFEC_SLACK_BOUND) ps: [llength $paths]"

    if {[info exists ::env(CFEC_PATHS)] && $::env(CFEC_PATHS) ne ""} {
        set report $::env(CFEC_REPORT)
        close [open $report w]
        set list [open $::env(CFEC_PATHS)]
        while {[gets $list name] >= 0} {
            set pin [get_pins -quiet $name]
            if {![llength $pin]} {
                set pin [get_ports -quiet $name]
            }
            if {![llength $pin]} {
                error "hold_census: no pin or port $name"
            }
            set fh [open $report a]
            puts $fh "==== $name"
            close $fh
            report_checks -path_delay min -to $pin -format full -digits 1 >> $report
        }
        close $list
    }
}
