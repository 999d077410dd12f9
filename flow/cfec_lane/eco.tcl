# =============================================================================
# eco.tcl  Forwarded clock centred on the routed lane
# =============================================================================

# Run from the project root. With CFEC_ECO_STEP = measure, the window of the
# routed database CFEC_DB is timed at one corner (CFEC_CORNER) for the
# forwarded branch as it is and for every other master of each delay buffer,
# into CFEC_TABLE. With CFEC_ECO_STEP = apply, the tables of both corners
# (CFEC_TABLES) choose the changes, which are made, placed and routed into
# CFEC_OUT. One corner is loaded at a time, as sign-off times a forwarded
# clock.

set step     $::env(CFEC_ECO_STEP)
set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform

proc read_corner {corner} {
    set process [dict get {slow SS fast FF} $corner]
    set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    define_corners $corner
    foreach vt {RVT LVT SLVT} {
        foreach library [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                             OA_${vt}_${process}_nldm_211120.lib.gz SEQ_${vt}_${process}_nldm_220123.lib \
                             SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
            read_liberty -corner $corner $libraries/asap7sc7p5t_$library
        }
    }
}

# -----------------------------------------------------------------------------
# Window at one corner
# -----------------------------------------------------------------------------

if {$step eq "measure"} {
    set corner $::env(CFEC_CORNER)
    read_corner $corner
    read_db $::env(CFEC_DB)

    # The port budgets count from the register nearest the mean clock
    # arrival, which the constraints pick as they are read: on the wires
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    close [file tempfile spef .spef]
    write_spef $spef
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc constraints/cfec_lane_func.sdc
    set_propagated_clock [all_clocks]
    read_spef $spef
    file delete $spef

    source $::env(CFEC_ROOT)/flow/cfec_lane/forward_clock.tcl
    set ::window_corners [list $corner]

    set window [forward_window]
    puts "Forwarded clock window on the routed lane:[format_window $window]"
    set table [open $::env(CFEC_TABLE) w]
    puts $table "branch as_built [side_of $window max] [side_of $window min]"
    foreach inst [forward_buffers] {
        set original [[$inst getMaster] getName]
        foreach master $::forward_masters {
            if {$master ne $original} {
                set window [swap_and_time $inst $master]
                puts $table "[$inst getName] $master [side_of $window max] [side_of $window min]"
            }
        }
        swap_master $inst $original
    }
    close $table
}

# -----------------------------------------------------------------------------
# Changes
# -----------------------------------------------------------------------------

# Each table gives the window's setup and hold slack for the branch as built
# and with one buffer changed. Changes of different buffers are taken to add
# up, which holds to a few tenths of a ps. Sets of up to three changes are
# compared by their worst slack over both corners, less 1 ps for each size
# change, because the resized cell moves and its wires are routed again. In
# a trial that moved the window by about 1 ps. Of the sets within 0.2 ps of
# the best, the one with fewest changes is taken.
set ::size_penalty 1.0

proc read_tables {tables} {
    set base {}
    set gains {}
    foreach {corner path} [string map {= " "} $tables] {
        set file [open $path]
        foreach line [split [read $file] \n] {
            if {[llength $line] != 4} {
                continue
            }
            lassign $line name master setup hold
            if {$name eq "branch"} {
                dict set base $corner [list $setup $hold]
            } else {
                dict lappend gains "$name $master" $corner $setup $hold
            }
        }
        close $file
    }
    foreach key [dict keys $gains] {
        set relative {}
        foreach {corner setup hold} [dict get $gains $key] {
            lassign [dict get $base $corner] base_setup base_hold
            lappend relative [expr {$setup - $base_setup}] [expr {$hold - $base_hold}]
        }
        dict set gains $key $relative
    }
    return [list $base $gains]
}

proc worst_after {base gains changes} {
    set worst ""
    set index 0
    foreach corner [dict keys $base] {
        lassign [dict get $base $corner] setup hold
        foreach change $changes {
            set setup [expr {$setup + [lindex [dict get $gains $change] [expr {2 * $index}]]}]
            set hold  [expr {$hold + [lindex [dict get $gains $change] [expr {2 * $index + 1}]]}]
        }
        foreach slack [list $setup $hold] {
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        incr index
    }
    return $worst
}

# Changes that give a buffer another width
proc size_changes {gains} {
    set block [ord::get_db_block]
    set sized {}
    foreach change [dict keys $gains] {
        lassign $change name master
        if {[[[$block findInst $name] getMaster] getWidth] != [[[ord::get_db] findMaster $master] getWidth]} {
            lappend sized $change
        }
    }
    return $sized
}

proc choose_changes {base gains} {
    set singles [dict keys $gains]
    set sized [size_changes $gains]
    set candidates [list {}]
    foreach first $singles {
        lappend candidates [list $first]
        foreach second $singles {
            if {[lindex $second 0] <= [lindex $first 0]} {
                continue
            }
            lappend candidates [list $first $second]
            foreach third $singles {
                if {[lindex $third 0] > [lindex $second 0]} {
                    lappend candidates [list $first $second $third]
                }
            }
        }
    }
    set results {}
    foreach changes $candidates {
        set worst [worst_after $base $gains $changes]
        set resized 0
        foreach change $changes {
            if {$change in $sized} {
                incr resized
            }
        }
        lappend results [list [expr {$worst - $::size_penalty * $resized}] [llength $changes] $worst $resized \
                             $changes]
    }

    # Best score, and of those within 0.2 ps the one with fewest changes
    set results [lsort -real -decreasing -index 0 $results]
    set best [lindex $results 0 0]
    set near {}
    foreach result $results {
        if {[lindex $result 0] >= $best - 0.2} {
            lappend near $result
        }
    }
    lassign [lindex [lsort -integer -index 1 $near] 0] score count worst resized chosen
    puts [format "Forwarded clock: %d changes (%d sizes), worst slack %.1f ps expected, %.1f ps as built" \
              $count $resized $worst [worst_after $base $gains {}]]
    return $chosen
}

# -----------------------------------------------------------------------------
# Edit, placement and routing
# -----------------------------------------------------------------------------

if {$step eq "apply"} {
    read_corner slow
    read_db $::env(CFEC_DB)
    set ::clock_tree_built 1
    read_sdc constraints/cfec_lane_func.sdc
    set_propagated_clock [all_clocks]
    source $::env(CFEC_ROOT)/flow/cfec_lane/forward_clock.tcl

    lassign [read_tables $::env(CFEC_TABLES)] base gains
    set changes [choose_changes $base $gains]
    set block [ord::get_db_block]

    # A threshold voltage swap keeps the footprint and the wires. A resized
    # buffer is placed and routed again.
    set moved {}
    foreach change $changes {
        lassign $change name master
        set inst [$block findInst $name]
        puts "Forwarded clock: $name from [[$inst getMaster] getName] to $master"
        if {[[$inst getMaster] getWidth] != [[[ord::get_db] findMaster $master] getWidth]} {
            lappend moved $inst
        }
    }

    if {[llength $moved]} {
        set_routing_layers -signal M2-M6 -clock M4-M6
        set_global_routing_layer_adjustment M2-M6 0.25
        global_route -start_incremental
    }
    foreach change $changes {
        lassign $change name master
        swap_master [$block findInst $name] $master
    }

    if {[llength $moved]} {
        # Fillers make room for the resized cells. The refill takes their
        # masters in the routing stage's order (by threshold voltage, then
        # width, plain fillers ahead of decaps), which gives the same fill
        # away from the changes.
        set fillers {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[string match FILLER_* [$inst getName]] && ![dict exists $fillers [$master getName]]} {
                set vt [lsearch {R L SL} [regsub {.*_ASAP7_75t_} [$master getName] {}]]
                set decap [string match DECAP* [$master getName]]
                dict set fillers [$master getName] \
                    [format "%d %06d %d %s" $vt [$master getWidth] $decap [$master getName]]
            }
        }
        set fillers [lmap key [lsort [dict values $fillers]] {lindex $key 3}]
        remove_fillers

        # Only resized cells may move. The others are locked for the
        # legalizer and placed again after it.
        set status {}
        foreach inst [$block getInsts] {
            if {[lsearch $moved $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend status $inst
            }
        }
        detailed_placement
        foreach inst $status {
            $inst setPlacementStatus PLACED
        }

        # Wires of the moved cells' nets
        set nets {}
        foreach inst $moved {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [lsearch $nets $net] < 0} {
                    lappend nets $net
                }
            }
        }
        foreach net $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "Forwarded clock: [llength $moved] cells moved, [llength $nets] nets routed again"

        global_route -end_incremental
        set violations [file rootname $::env(CFEC_OUT)]_drc.rpt
        detailed_route -output_drc $violations -droute_end_iter 64 -verbose 1
        if {[file size $violations] > 0} {
            error "eco: the router left violations, listed in $violations"
        }
        filler_placement $fillers
        global_connect
        check_placement
        check_antennas
    }

    set names [lmap inst [forward_buffers] {[$inst getMaster] getName}]
    puts "Forwarded clock: [llength $names] buffers ([join $names {, }])"
    write_db $::env(CFEC_OUT)
}
