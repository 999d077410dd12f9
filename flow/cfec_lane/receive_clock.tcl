# =============================================================================
# receive_clock.tcl  Short rx_fclk tree to the capture bank
# =============================================================================

# The PHY pins' hold in scan shift counts from the rx_fclk pin edge, so every
# ps of insertion at the capture bank costs about a ps of hold delay on each
# of its 90 data pins. The tree builder balances the bank against the FIFO
# entries behind their clock gates, which put it at about 90 ps at FF. The
# tree is therefore rebuilt from a root buffer beside the pin: the bank on
# one level of buffers under it, and the entries' clock gates on it
# directly, so that the entries follow the bank by no more than the port
# skew limit and the bank's hold into the entries allow.

# Buffers, clock gates and register clock pins below a clock net
proc receive_tree {net} {
    set buffers {}
    set gates {}
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend buffers $inst
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master]} {
                lappend gates $inst
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks $iterm
            }
        }
    }
    return [list $buffers $gates $sinks]
}

# A clock buffer on the driver's net, at the middle of the clock pins that
# it takes over
proc clock_buffer {name net_name master driver_net pins} {
    set block [ord::get_db_block]
    set sum_x 0
    set sum_y 0
    foreach iterm $pins {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
    $buffer setPlacementStatus PLACED
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
    }
    return $buffer
}

# Takes out the tree's buffers that drive nothing, up to the root
proc remove_idle_buffers {buffers} {
    set removed 0
    set changed 1
    while {$changed} {
        set changed 0
        set kept {}
        foreach inst $buffers {
            set output [[$inst findITerm Y] getNet]
            set loads [expr {$output eq "NULL" ? 0 : [llength [$output getITerms]] - 1 + [llength [$output getBTerms]]}]
            if {$loads > 0} {
                lappend kept $inst
                continue
            }
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            incr removed
            set changed 1
        }
        set buffers $kept
    }
    return $removed
}

proc build_receive_clock {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set pin_net [[$block findBTerm rx_fclk] getNet]
    lassign [receive_tree $pin_net] buffers gates sinks

    # Root buffer beside the pin. The pin's driver outside is weak, so the
    # pin carries this one load.
    set pin [[lindex [[$block findBTerm rx_fclk] getBPins] 0] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CFEC_RECEIVE_ROOT_BUFFER)] \
                  receive_root_buffer]
    set root_net [odb::dbNet_create $block receive_clock_root]
    $root_net setSigType CLOCK
    [$root findITerm A] connect $pin_net
    [$root findITerm Y] connect $root_net
    $root setLocation $pin_x [expr {[$pin yMax] + round(1.08 * $dbu)}]
    $root setPlacementStatus PLACED

    # Clock gates of the FIFO entries on the root, beside the pin and above
    # the capture bank. A smaller gate has a third of the input load.
    set gate_y [expr {round($::env(CFEC_ENTRY_GATE_Y) * $dbu)}]
    foreach gate $gates {
        set clock [$gate findITerm CLK]
        $clock disconnect
        $clock connect $root_net
        set master [[$gate getMaster] getName]
        if {[regsub {^ICGx[0-9A-Za-z]+_} $master "$::env(CFEC_ENTRY_GATE_SIZE)_" sized] && $sized ne $master} {
            $gate swapMaster [[ord::get_db] findMaster $sized]
        }
        $gate setLocation $pin_x $gate_y
        $gate setPlacementStatus PLACED

        # The tree builder slowed the leaves under the gate to balance the
        # bank, so they take one faster master.
        foreach leaf [lindex [receive_tree [[$gate findITerm GCLK] getNet]] 0] {
            $leaf swapMaster [[ord::get_db] findMaster $::env(CFEC_ENTRY_LEAF_BUFFER)]
        }
    }

    # Capture bank in equal runs from west to east
    set capture {}
    set others {}
    foreach iterm $sinks {
        set inst [$iterm getInst]
        if {[string match u_rx_capture/* [string map {\\ {}} [$inst getName]]]} {
            lappend capture [list $iterm [lindex [$inst getLocation] 0]]
        } else {
            lappend others $iterm
        }
    }
    if {![llength $capture]} {
        error "receive_clock: no capture flop below rx_fclk"
    }
    set capture [lmap member [lsort -integer -index 1 $capture] {lindex $member 0}]
    set branches $::env(CFEC_CAPTURE_BRANCHES)
    set per_branch [expr {([llength $capture] + $branches - 1) / $branches}]
    for {set branch 0} {$branch < $branches} {incr branch} {
        set members [lrange $capture [expr {$branch * $per_branch}] [expr {($branch + 1) * $per_branch - 1}]]
        clock_buffer capture_buffer_$branch capture_clock_$branch $::env(CFEC_CAPTURE_BUFFER) $root_net $members
    }

    # The write pointer and the synchronizers on a buffer of their own, so
    # that the rest of the tree builder's tree falls idle
    if {[llength $others]} {
        clock_buffer register_buffer receive_register_clock $::env(CFEC_CAPTURE_BUFFER) $root_net $others
    }
    global_connect

    set removed [remove_idle_buffers $buffers]
    puts "Receive clock: [llength $capture] capture flops on $branches buffers, [llength $gates] clock gates\
          and [llength $others] other registers on the root, $removed buffers of the tree taken out"
}
