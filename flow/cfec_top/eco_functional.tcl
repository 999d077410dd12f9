# =============================================================================
# eco_functional.tcl  Functional ECO on the routed top
# =============================================================================

# Run from the project root. CFEC_DB is the routed top of the frozen release
# and CFEC_EDITS the edit list that scripts/eco_cones.py wrote from the two
# synthesized netlists. Every cell of the start keeps its place: the new
# cells are placed beside the pins they join, legalized with the rest held,
# and only the touched nets are routed again. The result goes to CFEC_OUT,
# with a table of what changed in CFEC_REPORT.

set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
set libraries $platform/lib/NLDM

foreach vt {RVT LVT SLVT} {
    foreach library [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                         OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib \
                         SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
        read_liberty $libraries/asap7sc7p5t_$library
    }
}
read_liberty $libraries/fakeram7_64x256.lib
read_liberty $::env(CFEC_LANE_VIEWS)/cfec_lane_slow.lib

read_db $::env(CFEC_DB)
set db    [ord::get_db]
set block [ord::get_db_block]

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------

set new_cells     {}
set new_registers {}
set touched_nets  {}
set freed_nets    {}
set tie_count     0

# The database keeps the brackets of hierarchical names escaped, as the
# netlist's escaped names came in, so new cells and nets are named alike.
# A name that differs only there leaves the new pins without parasitics
# when the extracted file is read back.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        set inst [$::block findInst $name]
    }
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc net_of {kind name} {
    if {$kind eq "const"} {
        set master [expr {$name ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
        set tie [odb::dbInst_create $::block [$::db findMaster $master] eco_tie_[incr ::tie_count]]
        set net [odb::dbNet_create $::block eco_tie_net_$::tie_count]
        [$tie findITerm [expr {$name ? "H" : "L"}]] connect $net
        lappend ::new_cells $tie
        return $net
    }
    set net [$::block findNet [db_name $name]]
    if {$net eq "NULL"} {
        set net [$::block findNet $name]
    }
    if {$net eq "NULL"} {
        if {$kind ne "new"} {
            error "eco: no net $name in the database"
        }
        set net [odb::dbNet_create $::block [db_name $name]]
    }

    # An input port reaches the logic through its port buffer
    if {[llength [$net getBTerms]] && [$net isDoNotTouch]} {
        set loads [$net getITerms]
        if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            error "eco: port net $name has no single port buffer"
        }
        foreach iterm [[[lindex $loads 0] getInst] getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return $net
}

# New flops take the scan twin of their cell at once, as the frozen flops
# were swapped after the floorplan.
proc eco_cell {name master kind} {
    if {$kind eq "register"} {
        set master [string map {DFFHQNx1 SDFHx1} $master]
    }
    set handle [$::db findMaster $master]
    if {$handle eq "NULL"} {
        error "eco: no master $master"
    }
    set inst [odb::dbInst_create $::block $handle [db_name $name]]
    lappend ::new_cells $inst
    if {$kind eq "register"} {
        lappend ::new_registers $inst
    }
}

proc eco_pin {name pin kind {net_name ""}} {
    set inst [find_inst $name]
    if {$pin eq "CLK" && [lsearch -exact $::new_registers $inst] >= 0} {
        return
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $name has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set ::freed_nets [$old getName] 1
    }
    set net [net_of $kind $net_name]
    $iterm connect $net
    dict set ::touched_nets [$net getName] 1
}

source $::env(CFEC_EDITS)

# -----------------------------------------------------------------------------
# Dead logic
# -----------------------------------------------------------------------------

# Cells whose outputs no longer drive anything are removed, back through
# their inputs, from the nets that the edits left behind. Registers, macros
# and physical cells stay.
proc is_logic {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        return 0
    }
    return [expr {![regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC|TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

proc has_loads {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

set removed_cells {}
set queue [dict keys $freed_nets]
while {[llength $queue]} {
    set name [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [$block findNet $name]
    if {$net eq "NULL" || [has_loads $net]} {
        continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    foreach inst $drivers {
        if {![is_logic $inst]} {
            continue
        }
        set live 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
                set live 1
            }
        }
        if {$live} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && [$input getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
                lappend queue [$input getName]
                dict set touched_nets [$input getName] 1
            }
        }
        lappend removed_cells [$inst getName]
        odb::dbInst_destroy $inst
    }
    set net [$block findNet $name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        dict unset touched_nets $name
        odb::dbNet_destroy $net
    }
}
puts "ECO: [llength $removed_cells] cells removed with the old cones"

# -----------------------------------------------------------------------------
# Placement of the new cells
# -----------------------------------------------------------------------------

# Each new cell goes to the mean of the pins it joins on existing cells,
# then of its new neighbours, a few times over for chains of new cells.
proc pin_center {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set placed {}
for {set round 0} {$round < 6} {incr round} {
    foreach inst $new_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                if {[lsearch -exact $new_cells $neighbour] >= 0 && ![dict exists $placed $neighbour]} {
                    continue
                }
                lassign [pin_center $other] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
            set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            dict set placed $inst 1
        }
    }
}
foreach inst $new_cells {
    if {![dict exists $placed $inst]} {
        error "eco: [$inst getName] joins no placed cell"
    }
}

# -----------------------------------------------------------------------------
# Clock and scan of the new flops
# -----------------------------------------------------------------------------

# A new flop takes the leaf of the core clock tree whose buffer is nearest,
# the scan enable of the nearest scan flop, and a place in the chain right
# after the nearest flop whose scan output feeds a scan input directly.
proc distance {first second} {
    set a [$first getLocation]
    set b [$second getLocation]
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set leaf_drivers {}
foreach net [$block getNets] {
    if {![string match clknet_leaf_*_core_clk [$net getName]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend leaf_drivers [list [$iterm getInst] $net]
        }
    }
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $new_registers $inst] < 0} {
        lappend scan_flops $inst
    }
}

set stitched {}
foreach register $new_registers {
    set best ""
    foreach pair $leaf_drivers {
        set gap [distance $register [lindex $pair 0]]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap [lindex $pair 1]]
        }
    }
    [$register findITerm CLK] connect [lindex $best 1]
    dict set touched_nets [[lindex $best 1] getName] 1

    set ranked [lsort -integer -index 0 [lmap flop $scan_flops {list [distance $register $flop] $flop}]]
    set enable [[[lindex $ranked 0 1] findITerm SE] getNet]
    [$register findITerm SE] connect $enable
    dict set touched_nets [$enable getName] 1

    set done 0
    foreach pair $ranked {
        set previous [lindex $pair 1]
        if {[dict exists $stitched $previous]} {
            continue
        }
        set output [[$previous findITerm QN] getNet]
        if {$output eq "NULL"} {
            continue
        }
        set next ""
        foreach iterm [$output getITerms] {
            if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
                set next $iterm
            }
        }
        if {$next eq ""} {
            continue
        }
        # The shift hop from a neighbour is short, so a delay cell keeps its
        # hold at FF.
        set delay [odb::dbInst_create $block [$db findMaster HB2xp67_ASAP7_75t_R] [$register getName]_scan_delay]
        set delayed [odb::dbNet_create $block [$register getName]_scan_in]
        [$delay findITerm A] connect $output
        [$delay findITerm Y] connect $delayed
        lassign [$register getLocation] x y
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        lappend new_cells $delay
        dict set touched_nets [$delayed getName] 1
        $next disconnect
        [$register findITerm SI] connect $delayed
        $next connect [[$register findITerm QN] getNet]
        dict set touched_nets [$output getName] 1
        dict set stitched $previous 1
        puts "ECO: [$register getName] stitched after [$previous getName], before [[$next getInst] getName]"
        set done 1
        break
    }
    if {!$done} {
        error "eco: no chain place for [$register getName]"
    }
}

# -----------------------------------------------------------------------------
# Legalization with every start cell held
# -----------------------------------------------------------------------------

# Fill is removed and placed again with the masters of the start, in the
# order of the flow's own fill step: RVT first, narrow cells first.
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
set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
global_connect

# -----------------------------------------------------------------------------
# Routing of the touched nets
# -----------------------------------------------------------------------------

foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched_nets [$net getName] 1
        }
    }
}
set rerouted 0
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
global_route -end_incremental
puts "ECO: [llength $new_cells] cells added, [llength $removed_cells] removed, $rerouted nets routed again"

write_db $::env(CFEC_OUT).grt.odb

detailed_route -output_drc $::env(CFEC_REPORT).drc -droute_end_iter 64 -verbose 1
filler_placement $fillers
global_connect
check_placement

set report [open $::env(CFEC_REPORT) w]
puts $report "cells_added    [llength $new_cells]"
puts $report "cells_removed  [llength $removed_cells]"
puts $report "nets_rerouted  $rerouted"
foreach inst $new_cells {
    puts $report "added   [$inst getName] [[$inst getMaster] getName]"
}
foreach name $removed_cells {
    puts $report "removed $name"
}
close $report
write_db $::env(CFEC_OUT)
