# =============================================================================
# scan_stitch.tcl  Scan chains stitched by placement
# =============================================================================

# CFEC_SCAN_CHAINS pairs each clock port with the chain numbers of its
# domain, as in {core_clk {2 3} rx_fclk 0}. A chain holds one clock domain,
# runs down the west half of its flops and back up the east half, so that
# both of its ends lie near the north edge, and never ends on a
# synchronizer's first stage.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Procedures
# -----------------------------------------------------------------------------

# Clock port that reaches a clock pin, through buffers, inverters and gates
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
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

# Removes a tie cell or buffer that drives nothing any more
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

dict for {clock chains} $::env(CFEC_SCAN_CHAINS) {
    if {![dict exists $domains $clock]} {
        error "scan_stitch: no scan flop is clocked from $clock"
    }
    set flops [lsort -real -index 1 [dict get $domains $clock]]
    set count [llength $chains]
    set per_chain [expr {([llength $flops] + $count - 1) / $count}]

    foreach chain $chains {
        set members [lrange $flops 0 [expr {$per_chain - 1}]]
        set flops   [lrange $flops $per_chain end]
        set half    [expr {[llength $members] / 2}]
        set order   [concat [serpentine [lrange $members 0 [expr {$half - 1}]] -decreasing] \
                            [serpentine [lrange $members $half end] -increasing]]

        # A synchronizer's first stage must not drive the scan output, so the
        # nearest other flop takes the last place.
        for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
            if {![regexp {/meta(\\?\[\d+\\?\])?\$} [[lindex $order $last 0] getName]]} {
                break
            }
        }
        if {$last < 0} {
            error "scan_stitch: chain $chain holds only synchronizer first stages"
        }
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

        set net [chain_head $block scan_in\[$chain\]]
        foreach flop $order {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $net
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

# -----------------------------------------------------------------------------
# Supply of the new buffers
# -----------------------------------------------------------------------------

# The port buffers above were created after the grid's supply connection,
# so the global connection rules are applied again to reach their pins.
global_connect
