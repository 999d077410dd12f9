# =============================================================================
# eco.tcl  Spare hold buffers taken off routed setup misses
# =============================================================================

# Run from the project root on the routed top. CFEC_ECO_STEP = measure times
# CFEC_DB at one corner (CFEC_CORNER) into CFEC_TABLE: at SS the endpoints
# under CFEC_ECO_SETUP_TARGET with the hold buffers of their worst path, at
# FF the hold slack and delay of each of those buffers (CFEC_CANDIDATES, the
# SS table). CFEC_ECO_STEP = apply takes buffers off each such path while
# the hold slack through them stays above CFEC_HOLD_MARGIN, and routes the
# joined nets again into CFEC_OUT.
#
# Hold repair before routing left chains of hold buffers on some skid inputs
# that single-corner timing of the routed top shows to be spare by about 50
# ps at FF, while their SS delay misses setup by a few ps.
#
# CFEC_ECO_STEP = hold then buffers the hold ends that the routed wires
# leave under CFEC_HOLD_FIX_TARGET ps at FF, where detailed routing moved the
# clock arrivals further than the global route's hold margin allowed.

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
    read_liberty -corner $corner $libraries/fakeram7_64x256.lib
    read_liberty -corner $corner $::env(CFEC_LANE_VIEWS)/cfec_lane_$corner.lib
}

# The NoC and AHB budgets count from the register whose clock arrives nearest
# the mean, which the constraints pick as they are read, so they are read on
# the extracted wires, and the wires again for the constraints' port loads.
proc read_timing {} {
    source $::env(CFEC_ROOT)/flow/extraction.tcl
    close [file tempfile spef .spef]
    set base [file rootname $spef]
    write_def $base.def
    cfec_extract $base.def $spef [list $::env(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef \
                                      $::env(CFEC_LANE_VIEWS)/cfec_lane.lef]
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc constraints/cfec_top_func.sdc
    set_propagated_clock [all_clocks]
    read_spef $spef
    file delete $spef $base.def ${base}_openroad.tcl ${base}_openroad.log
}

# Table lines hold the database's instance names, whose escaped brackets
# a Tcl list would take apart, so they are split at white space.
proc fields {line} {
    return [regexp -all -inline {\S+} $line]
}

# Repair names a hold buffer holdN, after the module path of the cell that
# it was placed for.
proc is_hold_buffer {inst} {
    return [expr {[string match hold* [regsub {.*/} [$inst getName] {}]]
                  && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]}]
}

# -----------------------------------------------------------------------------
# Setup misses and their hold buffers at SS
# -----------------------------------------------------------------------------

if {$step eq "measure" && $::env(CFEC_CORNER) eq "slow"} {
    read_corner slow
    read_db $::env(CFEC_DB)
    read_timing
    set block [ord::get_db_block]
    set target $::env(CFEC_ECO_SETUP_TARGET)

    set table [open $::env(CFEC_TABLE) w]
    set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                   -slack_max $target]
    foreach path $paths {
        set buffers {}
        set previous 0.0
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            set cell [get_cells -quiet -of_objects $pin]
            if {[llength $cell] && [get_property $pin direction] eq "output"} {
                set inst [$block findInst [get_full_name $cell]]
                if {$inst ne "NULL" && [is_hold_buffer $inst]} {
                    lappend buffers [$inst getName] [format %.2f [expr {$arrival - $previous}]]
                }
            }
            set previous $arrival
        }
        puts $table [format "setup %s %.2f %s" [get_full_name [get_property $path endpoint]] \
                         [get_property $path slack] [join $buffers " "]]
    }
    close $table
    puts "Setup under $target ps: [llength $paths] endpoints"
}

# -----------------------------------------------------------------------------
# Hold through each candidate buffer at FF
# -----------------------------------------------------------------------------

if {$step eq "measure" && $::env(CFEC_CORNER) eq "fast"} {
    read_corner fast
    read_db $::env(CFEC_DB)
    read_timing

    set names {}
    set candidates [open $::env(CFEC_CANDIDATES)]
    while {[gets $candidates line] >= 0} {
        foreach {name delay} [lrange [fields $line] 3 end] {
            dict set names $name 1
        }
    }
    close $candidates

    set table [open $::env(CFEC_TABLE) w]
    foreach name [dict keys $names] {
        set output [get_pins $name/Y]
        set paths [find_timing_paths -path_delay min -through $output -group_path_count 1 -endpoint_path_count 1]
        if {![llength $paths]} {
            error "eco: no hold path through $name"
        }
        set delay [expr {[get_property $output arrival_min_fall] - [get_property [get_pins $name/A] arrival_min_fall]}]
        puts $table [format "hold %s %.2f %.2f" $name [get_property [lindex $paths 0] slack] $delay]
    }
    close $table
    puts "Hold measured through [dict size $names] buffers"
}

# -----------------------------------------------------------------------------
# Buffers off
# -----------------------------------------------------------------------------

if {$step eq "apply"} {
    read_corner slow
    read_db $::env(CFEC_DB)
    set block [ord::get_db_block]
    set target $::env(CFEC_ECO_SETUP_TARGET)
    set margin $::env(CFEC_HOLD_MARGIN)

    set hold {}
    set table [open $::env(CFEC_HOLD_TABLE)]
    while {[gets $table line] >= 0} {
        lassign [fields $line] kind name slack delay
        dict set hold $name [list $slack $delay]
    }
    close $table

    # Each path loses buffers in the order of its chain until it reaches the target. A
    # buffer's removal takes its FF delay off the hold slack of every path
    # through it, and the buffers of one path are in one chain, so the
    # smallest slack of the chain bounds the sum.
    set removed {}
    set table [open $::env(CFEC_SETUP_TABLE)]
    while {[gets $table line] >= 0} {
        set endpoint [lindex [fields $line] 1]
        set slack [lindex [fields $line] 2]
        set chain {}
        set gained 0.0
        set lost 0.0
        set slacks {}
        foreach {name delay} [lrange [fields $line] 3 end] {
            lappend slacks [lindex [dict get $hold $name] 0]
            if {[dict exists $removed $name]} {
                set gained [expr {$gained + $delay}]
                set lost [expr {$lost + [lindex [dict get $hold $name] 1]}]
            } else {
                lappend chain $name $delay
            }
        }
        if {![llength $slacks]} {
            continue
        }
        if {![llength $chain]} {
            puts [format "ECO: %s setup %.1f ps, its hold buffers already off, about %+.1f ps at SS" $endpoint $slack $gained]
            continue
        }
        # A buffer whose FF delay no longer fits is passed over for a
        # smaller one further along the chain.
        set room [expr {[tcl::mathfunc::min {*}$slacks] - $margin}]
        set taken {}
        foreach {name delay} $chain {
            if {$slack + $gained >= $target} {
                break
            }
            set fast_delay [lindex [dict get $hold $name] 1]
            if {$lost + $fast_delay > $room} {
                continue
            }
            set gained [expr {$gained + $delay}]
            set lost [expr {$lost + $fast_delay}]
            lappend taken $name
            dict set removed $name 1
        }
        puts [format "ECO: %s setup %.1f ps, %d of %d hold buffers off, about %+.1f ps at SS and %+.1f ps of hold at FF with those already off" \
                  $endpoint $slack [llength $taken] [expr {[llength $chain] / 2}] $gained [expr {-$lost}]]
    }
    close $table

    set names [dict keys $removed]
    if {![llength $names]} {
        puts "ECO: no buffer to take off"
    } else {
        set_routing_layers -signal M2-M7 -clock M4-M7
        set_global_routing_layer_adjustment M2-M7 0.25
        global_route -start_incremental

        # The joined nets are routed again from scratch.
        set nets {}
        foreach name $names {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || ![is_hold_buffer $inst]} {
                error "eco: $name is not a hold buffer of the database"
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                    dict set nets [$net getName] 1
                }
            }
        }
        remove_buffers {*}$names
        set rerouted 0
        foreach name [dict keys $nets] {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr rerouted
            }
        }
        puts "ECO: [llength $names] hold buffers off, $rerouted nets routed again"

        # Fillers close the gaps that the buffers leave, in the routing stage's
        # order of masters.
        set fillers {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[string match FILLER_* [$inst getName]] && ![dict exists $fillers [$master getName]]} {
                set vt [lsearch {R L SL} [regsub {.*_ASAP7_75t_} [$master getName] {}]]
                set decap [string match DECAP* [$master getName]]
                dict set fillers [$master getName] [format "%d %06d %d %s" $vt [$master getWidth] $decap [$master getName]]
            }
        }
        set fillers [lmap key [lsort [dict values $fillers]] {lindex $key 3}]

        global_route -end_incremental
        set violations [file rootname $::env(CFEC_OUT)]_drc.rpt
        detailed_route -output_drc $violations -droute_end_iter 64 -verbose 1
        if {[file size $violations] > 0} {
            error "eco: the router left violations, listed in $violations"
        }
        filler_placement $fillers
        global_connect
        check_placement
    }
    write_db $::env(CFEC_OUT)
}

# -----------------------------------------------------------------------------
# Buffers on the last hold misses
# -----------------------------------------------------------------------------

if {$step eq "hold"} {
    read_corner fast
    read_db $::env(CFEC_DB)
    read_timing
    set block [ord::get_db_block]
    set target $::env(CFEC_HOLD_FIX_TARGET)
    set buffer_cell BUFx2_ASAP7_75t_R

    proc hold_misses {target} {
        set pins {}
        foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                          -slack_max $target] {
            set pin [get_property $path endpoint]
            if {[get_property $pin is_port]} {
                error "eco: hold miss at port [get_full_name $pin], which no buffer here mends"
            }
            lappend pins [list [get_full_name $pin] [get_property $path slack]]
        }
        return $pins
    }

    set misses [hold_misses $target]
    foreach miss $misses {
        puts [format "ECO: hold %s %.1f ps" {*}$miss]
    }
    if {![llength $misses]} {
        puts "ECO: no hold end under $target ps"
    } else {
        set_routing_layers -signal M2-M7 -clock M4-M7
        set_global_routing_layer_adjustment M2-M7 0.25
        global_route -start_incremental

        set fillers {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[string match FILLER_* [$inst getName]] && ![dict exists $fillers [$master getName]]} {
                set vt [lsearch {R L SL} [regsub {.*_ASAP7_75t_} [$master getName] {}]]
                set decap [string match DECAP* [$master getName]]
                dict set fillers [$master getName] [format "%d %06d %d %s" $vt [$master getWidth] $decap [$master getName]]
            }
        }
        set fillers [lmap key [lsort [dict values $fillers]] {lindex $key 3}]
        remove_fillers

        # One buffer a round in front of each end that still misses, beside
        # its register, until every end meets the target
        set added {}
        set nets {}
        for {set round 1} {$round <= 4 && [llength $misses]} {incr round} {
            foreach miss $misses {
                set pin [get_pins [lindex $miss 0]]
                set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
                set net [get_nets -of_objects $pin]
                dict set nets [get_full_name $net] 1
                lassign [$inst getLocation] x y
                set micron [$block getDbUnitsPerMicron]
                set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
                                -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
                                -buffer_name hold_eco -net_name hold_eco]
                lappend added [$block findInst [get_full_name $buffer]]
                dict set nets [get_full_name [get_nets -of_objects $pin]] 1
            }
            set misses [hold_misses $target]
            puts "ECO: round $round, [llength $added] buffers, [llength $misses] ends still under $target ps"
        }
        if {[llength $misses]} {
            error "eco: [llength $misses] hold ends still under $target ps after four rounds"
        }

        # Only the new buffers move
        set held {}
        foreach inst [$block getInsts] {
            if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus FIRM
                lappend held $inst
            }
        }
        detailed_placement
        foreach inst $held {
            $inst setPlacementStatus PLACED
        }

        set rerouted 0
        foreach name [dict keys $nets] {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr rerouted
        }
        puts "ECO: [llength $added] hold buffers added, $rerouted nets routed again"

        global_route -end_incremental
        set violations [file rootname $::env(CFEC_OUT)]_drc.rpt
        detailed_route -output_drc $violations -droute_end_iter 64 -verbose 1
        if {[file size $violations] > 0} {
            error "eco: the router left violations, listed in $violations"
        }
        filler_placement $fillers
        global_connect
        check_placement
    }
    write_db $::env(CFEC_OUT)
}
