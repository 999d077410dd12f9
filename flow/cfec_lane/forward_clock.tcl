# =============================================================================
# forward_clock.tcl  Forwarded clock matched to the launch bank
# =============================================================================

# tx_fwd_clk and the launch clocks split at the tx_clk pin. The forwarded
# branch gets buffers between its inverter and the port buffer until the
# tx_data window is centred on it. The tree builder and repair do not balance
# a generated clock against the data that it captures at a port, so this is
# done here on the worst window slack of the corners loaded.

set ::window_corners {slow fast}
set ::forward_prefix u_tx_launch/u_forward_clock/forward_delay

# Masters that a delay buffer may take. They share their pins, so a buffer
# is sized or changes threshold voltage in place.
set ::forward_masters {}
foreach size {BUFx2 BUFx3 BUFx4} {
    foreach vt {SL L R} {
        lappend ::forward_masters ${size}_ASAP7_75t_$vt
    }
}

# -----------------------------------------------------------------------------
# Window
# -----------------------------------------------------------------------------

# Worst slack of the tx_data window as {corner side slack ...}
proc forward_window {} {
    set slacks {}
    foreach corner $::window_corners {
        foreach side {max min} {
            with_output_to_variable text {
                report_checks -path_group tx_fwd_clk -path_delay $side -corner $corner \
                    -format end -group_path_count 1000 -digits 2
            }
            set worst ""
            foreach line [split $text \n] {
                if {[regexp {\s(-?[\d.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
                    if {$worst eq "" || $slack < $worst} {
                        set worst $slack
                    }
                }
            }
            if {$worst eq ""} {
                error "forward_clock: no tx_data path at $corner $side"
            }
            lappend slacks $corner $side $worst
        }
    }
    return $slacks
}

proc worst_of {slacks} {
    set worst ""
    foreach {corner side slack} $slacks {
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Worst setup (max) or hold (min) slack of the corners
proc side_of {slacks side} {
    set worst ""
    foreach {corner path_side slack} $slacks {
        if {$path_side eq $side && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

proc format_window {slacks} {
    set text ""
    foreach {corner side slack} $slacks {
        append text [format " %s %s %.1f" $corner [expr {$side eq "max" ? "setup" : "hold"}] $slack]
    }
    return $text
}

# -----------------------------------------------------------------------------
# Launch bank and forwarded branch
# -----------------------------------------------------------------------------

# Driver of the net on an instance's input pin
proc driver_of {inst pin} {
    foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "forward_clock: nothing drives [$inst getName]/$pin"
}

proc port_driver {name} {
    set block [ord::get_db_block]
    foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "forward_clock: $name has no port buffer"
}

proc port_buffer {} {
    return [port_driver tx_fwd_clk]
}

# Launch flop, inverter and port buffer of each tx_data pin
proc launch_paths {} {
    set paths {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match {tx_data\[*} [$bterm getName]]} {
            continue
        }
        set buffer   [port_driver [$bterm getName]]
        set inverter [driver_of $buffer A]
        lappend paths [list [driver_of $inverter A] $inverter $buffer]
    }
    return $paths
}

# The inverter ahead of the forwarded branch's delay buffers
proc forward_inverter {} {
    set inst [driver_of [port_buffer] A]
    while {[string match $::forward_prefix* [$inst getName]]} {
        set inst [driver_of $inst A]
    }
    return $inst
}

# Delay buffers from the inverter to the port buffer
proc forward_buffers {} {
    set buffers {}
    set inst [driver_of [port_buffer] A]
    while {[string match $::forward_prefix* [$inst getName]]} {
        set buffers [linsert $buffers 0 $inst]
        set inst [driver_of $inst A]
    }
    return $buffers
}

# The tree builder takes the inverter for a sink and puts it under a leaf
# buffer, so its input is joined back to the tx_clk pin.
proc split_at_pin {} {
    set block [ord::get_db_block]
    set pin_net [[$block findBTerm tx_clk] getNet]
    set input [[forward_inverter] findITerm A]
    set old_net [$input getNet]
    if {$old_net eq $pin_net} {
        return
    }
    $input disconnect
    $input connect $pin_net
    puts "Forwarded clock: inverter moved from [$old_net getName] to the tx_clk pin"
}

# Each launch flop also drives the scan input of the next flop in its chain,
# or the scan_out buffer, over wires of any length. Repair buffers the long
# ones after the window is matched, which took 11 ps off a launch flop's
# clock-to-output in one run. A buffer beside each flop takes those loads
# first, so that every launch flop drives its inverter and one buffer input.
proc isolate_launch_flops {cell} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set count 0
    foreach path [launch_paths] {
        lassign $path flop inverter
        set loads {}
        foreach iterm [[[$inverter findITerm A] getNet] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getInst] ne $inverter} {
                lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
        }
        if {![llength $loads]} {
            continue
        }
        lassign [$flop getLocation] x y
        insert_buffer -buffer_cell $cell -load_pins $loads \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name launch_scan -net_name launch_scan
        incr count
    }
    puts "Forwarded clock: scan loads of $count launch flops moved behind $cell"
}

# Buffers of the tx_clk tree from the pin to the launch flops
proc launch_tree_buffers {} {
    set buffers {}
    set nets [list [[[ord::get_db_block] findBTerm tx_clk] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend buffers $inst
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $buffers
}

# The window's setup and hold slack add up to 60 ps less the early to late
# spread of both branches, which grows with their length. The launch tree
# therefore takes SLVT buffers, as the launch flops have. With RVT buffers
# (about 86 ps from the pin to the flops at SS) the two slacks added up to
# about 2 ps at SS, and with SLVT to about 12 ps.
proc fast_launch_tree {} {
    set count 0
    foreach inst [launch_tree_buffers] {
        set master [[$inst getMaster] getName]
        if {[regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} fast]} {
            replace_cell [get_cells [$inst getName]] $fast
            incr count
        }
    }
    puts "Forwarded clock: $count buffers of the launch tree moved to SLVT"
}

# Takes out a buffer and joins its loads to its input net
proc remove_forward_buffer {name} {
    set block [ord::get_db_block]
    set buffer [$block findInst $name]
    set input  [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    foreach iterm [$output getITerms] {
        $iterm disconnect
        $iterm connect $input
    }
    foreach bterm [$output getBTerms] {
        $bterm disconnect
        $bterm connect $input
    }
    odb::dbNet_destroy $output
}

# -----------------------------------------------------------------------------
# Matching
# -----------------------------------------------------------------------------

# Buffers are added after the inverter until setup gains more than hold, and
# the last is taken out again, which leaves the clock early by less than one
# buffer (about 15 ps at SS). The buffers are then sized and given other
# threshold voltages until the window is centred.
proc match_forward_clock {cell} {
    isolate_launch_flops BUFx2_ASAP7_75t_R
    fast_launch_tree
    estimate_parasitics -placement

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inverter [forward_inverter]
    set inverter_name [$inverter getName]
    lassign [$inverter getLocation] x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

    set slacks [forward_window]
    puts "Forwarded clock: [llength [forward_buffers]] buffers,[format_window $slacks]"
    while {[side_of $slacks max] < [side_of $slacks min]} {
        if {[llength [forward_buffers]] >= 16} {
            error "forward_clock: 16 buffers do not centre the window"
        }
        set net [get_nets -of_objects [get_pins $inverter_name/Y]]
        set buffer [insert_buffer -buffer_cell $cell -net $net -location $location \
                        -buffer_name [file tail $::forward_prefix] -net_name forward_delay]
        estimate_parasitics -placement
        set slacks [forward_window]
        puts "Forwarded clock: [llength [forward_buffers]] buffers,[format_window $slacks]"
    }
    if {[llength [forward_buffers]]} {
        remove_forward_buffer [get_full_name $buffer]
        estimate_parasitics -placement
    }
    balance_forward_clock all_masters
}

# Every master of the list for a buffer, or only those of its own size
proc all_masters {inst} {
    return $::forward_masters
}

proc same_size {inst} {
    regexp {^(.*_ASAP7_75t_)} [[$inst getMaster] getName] -> stem
    return [lsearch -all -inline $::forward_masters $stem*]
}

# The change of one buffer's master that raises the worst slack most is
# made, until none raises it by 0.1 ps. A change of size or threshold
# voltage moves the window by 1 to 6 ps at SS.
proc balance_forward_clock {choices} {
    set best [worst_of [forward_window]]
    while 1 {
        set chosen {}
        foreach inst [forward_buffers] {
            set original [[$inst getMaster] getName]
            foreach master [$choices $inst] {
                if {$master eq $original} {
                    continue
                }
                set slacks [swap_and_time $inst $master]
                if {[worst_of $slacks] > $best + 0.1} {
                    set best [worst_of $slacks]
                    set chosen [list $inst $master $slacks]
                }
            }
            swap_master $inst $original
        }
        if {![llength $chosen]} {
            break
        }
        lassign $chosen inst master slacks
        swap_master $inst $master
        puts "Forwarded clock: [$inst getName] to $master,[format_window $slacks]"
    }
}

# On the routed layout a buffer keeps its size, so that no wire changes, and
# may take another threshold voltage.
proc centre_forward_clock {} {
    balance_forward_clock same_size
}

proc swap_master {inst master} {
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell [get_cells [$inst getName]] $master
    $inst setDoNotTouch $touch
}

proc swap_and_time {inst master} {
    swap_master $inst $master
    return [forward_window]
}

# -----------------------------------------------------------------------------
# Freezing
# -----------------------------------------------------------------------------

# Repair would add hold cells to the narrow side of the window and size the
# launch cells, which moves it off centre. The launch flops, the cells and
# nets from them to the tx_data pins, the buffers that take their scan loads
# and the forwarded branch are therefore kept as they are.
proc freeze_forward_window {} {
    set block [ord::get_db_block]
    set frozen [list [port_buffer] [forward_inverter] {*}[forward_buffers]]
    foreach path [launch_paths] {
        lassign $path flop inverter buffer
        foreach net [list [[$inverter findITerm A] getNet] [[$buffer findITerm A] getNet] \
                         [[$buffer findITerm Y] getNet]] {
            $net setDoNotTouch 1
            foreach iterm [$net getITerms] {
                if {[string match launch_scan* [[$iterm getInst] getName]]} {
                    lappend frozen [$iterm getInst]
                }
            }
        }
        lappend frozen $flop $inverter $buffer
    }
    foreach inst $frozen {
        $inst setDoNotTouch 1
    }
    puts "Forwarded clock: [llength $frozen] cells kept as they are"
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

proc report_forward_window {} {
    set names [lmap inst [forward_buffers] {[$inst getMaster] getName}]
    puts "Forwarded clock: [llength $names] buffers ([join $names {, }])"
    puts "Forwarded clock window:[format_window [forward_window]]"
    foreach corner $::window_corners {
        report_clock_latency -corner $corner -digits 1
        report_clock_skew -corner $corner -digits 1
    }
}
