# =============================================================================
# scan_stitch.tcl  Scan chains stitched by placement or clock tree
# =============================================================================

# CFEC_SCAN_CHAINS pairs each clock port with the chain numbers of its
# domain, as in {core_clk {2 3} rx_fclk 0}. A chain holds one clock domain,
# runs down the west half of its flops and back up the east half, so that
# both of its ends lie near the north edge, and never ends on a
# synchronizer's first stage, nor on a flop that CFEC_SCAN_TAIL_EXCLUDE
# names by pattern.
#
# Sourced again once the clock tree is built, with ::scan_order set to
# clock_tree, it stitches the same chains anew in the order of a walk down
# the tree. Neighbours in a chain then share a leaf buffer, or the deepest
# branch that they can, so that a shift path does not see the skew and
# derates of two branches that split near the root.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Procedures
# -----------------------------------------------------------------------------

# Drivers from a clock pin's net up to the clock port, through buffers,
# inverters and gates, ending with the port's name. Empty where no port is
# reached.
proc clock_branch {net} {
    set branch {}
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [lappend branch [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        lappend branch [$inst getName]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return {}
        }
        set net [$input getNet]
    }
    return {}
}

# 1 where a flop may drive the scan output of its chain
proc may_end_chain {name} {
    if {[regexp {/meta(\\?\[\d+\\?\])?\$} $name]} {
        return 0
    }
    set excluded [expr {[info exists ::env(CFEC_SCAN_TAIL_EXCLUDE)] ? $::env(CFEC_SCAN_TAIL_EXCLUDE) : {}}]
    foreach pattern $excluded {
        if {[string match $pattern [string map {\\ {}} $name]]} {
            return 0
        }
    }
    return 1
}

# Clock port that reaches a clock pin
proc clock_root {net} {
    return [lindex [clock_branch $net] end]
}

# Flops of one half in serpentine order through horizontal bands of 2.16 um
proc serpentine {flops direction} {
    set bands {}
    foreach flop $flops {
        dict lappend bands [expr {int([lindex $flop 2] / 2.16)}] $flop
    }
    set order {}
    set sense -increasing
    foreach band [lsort -integer $direction [dict keys $bands]] {
        lappend order {*}[lsort -real -index 1 $sense [dict get $bands $band]]
        set sense [expr {$sense eq "-increasing" ? "-decreasing" : "-increasing"}]
    }
    return $order
}

# Flops of one domain in the order of a walk down their clock tree from
# (x, y). Every branch is finished before the next is entered, and the
# nearest branch or flop comes next.
proc tree_order {flops x y} {
    set children {}
    set centres  {}
    set leaves   {}
    foreach flop $flops {
        lassign $flop inst flop_x flop_y
        set node "flop [$inst getName]"
        dict set leaves $node $flop
        dict set centres $node [list $flop_x $flop_y 1]
        foreach driver [clock_branch [[$inst findITerm CLK] getNet]] {
            dict set children $driver $node 1
            if {[dict exists $centres $driver]} {
                lassign [dict get $centres $driver] sum_x sum_y count
            } else {
                lassign {0.0 0.0 0} sum_x sum_y count
            }
            dict set centres $driver [list [expr {$sum_x + $flop_x}] [expr {$sum_y + $flop_y}] [incr count]]
            set node $driver
        }
    }
    dict for {node centre} $centres {
        lassign $centre sum_x sum_y count
        dict set centres $node [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    set root [lindex [clock_branch [[[lindex $flops 0 0] findITerm CLK] getNet]] end]
    set order {}
    set here [list $x $y]
    walk_branch $root $children $centres $leaves here order
    return $order
}

# Flops below one node of the tree, appended to the order from here
proc walk_branch {node children centres leaves here_var order_var} {
    upvar $here_var here $order_var order
    set pending [dict keys [dict get $children $node]]
    while {[llength $pending]} {
        lassign $here x y
        set nearest -1
        set best 0.0
        set index 0
        foreach child $pending {
            lassign [dict get $centres $child] child_x child_y
            set distance [expr {abs($child_x - $x) + abs($child_y - $y)}]
            if {$nearest < 0 || $distance < $best} {
                set nearest $index
                set best $distance
            }
            incr index
        }
        set child [lindex $pending $nearest]
        set pending [lreplace $pending $nearest $nearest]
        if {[dict exists $leaves $child]} {
            lappend order [dict get $leaves $child]
            set here [lrange [dict get $centres $child] 0 1]
        } else {
            walk_branch $child $children $centres $leaves here order
        }
    }
}

# A buffer beside a port's pin, inside the core
proc port_buffer {block bterm name} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
    set pin  [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - 1000)}]
    $buffer setLocation [$pin xMin] $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Net that a chain starts from: the output of the scan_in port's buffer,
# which is added where the port has none
proc chain_head {block port} {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [string map {[ _ ] {}} $port]_port]
        $bterm connect $net
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    set stem [string map {[ _ ] {}} $port]
    set buffer [port_buffer $block $bterm ${stem}_buffer]
    [$buffer findITerm A] connect $net
    set head [odb::dbNet_create $block ${stem}_head]
    [$buffer findITerm Y] connect $head
    return $head
}

# Pin that a chain ends at: the input of the scan_out port's buffer, which is
# added where the port has none
proc chain_tail {block port} {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                return [$inst findITerm A]
            }
        }
        $bterm disconnect
    }
    set stem [string map {[ _ ] {}} $port]
    set buffer [port_buffer $block $bterm ${stem}_buffer]
    set port_net [odb::dbNet_create $block ${stem}_port]
    $bterm connect $port_net
    [$buffer findITerm Y] connect $port_net
    set input [$buffer findITerm A]
    if {$net ne "NULL"} {
        $input connect $net
    }
    return $input
}

# Removes a tie cell, buffer or inverter that drives nothing any more. A
# flop's output net is kept, because a restitch gives it its next load later.
proc remove_dead_driver {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads} {
        return
    }
    foreach inst $drivers {
        if {[$inst findITerm CLK] ne "NULL"} {
            return
        }
    }
    foreach inst $drivers {
        set input [$inst findITerm A]
        set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
        remove_dead_driver $upstream
    }
    odb::dbNet_destroy $net
}

# -----------------------------------------------------------------------------
# Scan flops by clock domain
# -----------------------------------------------------------------------------

set domains {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} {
        error "scan_stitch: no clock port reaches [$inst getName]"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $clock [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

foreach clock [dict keys $domains] {
    if {![dict exists $::env(CFEC_SCAN_CHAINS) $clock]} {
        error "scan_stitch: no chain is given for the scan flops on $clock"
    }
}

set order_by [expr {[info exists ::scan_order] ? $::scan_order : "placement"}]
set old_links {}

dict for {clock chains} $::env(CFEC_SCAN_CHAINS) {
    if {![dict exists $domains $clock]} {
        error "scan_stitch: no scan flop is clocked from $clock"
    }
    if {$order_by eq "clock_tree"} {
        set port [[lindex [[$block findBTerm scan_in\[[lindex $chains 0]\]] getBPins] 0] getBBox]
        set flops [tree_order [dict get $domains $clock] \
                       [expr {double([$port xMin]) / $dbu}] [expr {double([$port yMin]) / $dbu}]]
    } else {
        set flops [lsort -real -index 1 [dict get $domains $clock]]
    }
    set count [llength $chains]
    set per_chain [expr {([llength $flops] + $count - 1) / $count}]

    foreach chain $chains {
        set members [lrange $flops 0 [expr {$per_chain - 1}]]
        set flops   [lrange $flops $per_chain end]
        if {$order_by eq "clock_tree"} {
            set order $members
        } else {
            set half  [expr {[llength $members] / 2}]
            set order [concat [serpentine [lrange $members 0 [expr {$half - 1}]] -decreasing] \
                              [serpentine [lrange $members $half end] -increasing]]
        }

        # A synchronizer's first stage must not drive the scan output, nor
        # may an excluded flop, so the nearest other flop takes the last place.
        for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
            if {[may_end_chain [[lindex $order $last 0] getName]]} {
                break
            }
        }
        if {$last < 0} {
            error "scan_stitch: chain $chain holds no flop that may end it"
        }
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

        set net [chain_head $block scan_in\[$chain\]]
        foreach flop $order {
            set inst [lindex $flop 0]
            set scan_input [$inst findITerm SI]
            set old_net [$scan_input getNet]
            if {$old_net ne "NULL"} {
                $scan_input disconnect
            }
            $scan_input connect $net
            if {$old_net ne "NULL" && $old_net ne $net} {
                lappend old_links [$old_net getName]
            }
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan"]
                [$inst findITerm QN] connect $net
            }
        }

        set tail [chain_tail $block scan_out\[$chain\]]
        set old_net [$tail getNet]
        $tail disconnect
        $tail connect $net
        remove_dead_driver $old_net

        puts "Scan chain $chain on $clock: [llength $order] flops"
    }
}

# Buffers and inverters of the old links of a restitch, once every chain
# has its new links
foreach name [lsort -unique $old_links] {
    remove_dead_driver [$block findNet $name]
}

# -----------------------------------------------------------------------------
# Supply of the new buffers
# -----------------------------------------------------------------------------

# The port buffers above were created after the grid's supply connection,
# so the global connection rules are applied again to reach their pins.
global_connect
