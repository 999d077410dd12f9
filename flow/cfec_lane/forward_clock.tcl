# =============================================================================
# forward_clock.tcl  Forwarded clock matched to the launch bank
# =============================================================================

# tx_fwd_clk and the launch clocks split at the tx_clk pin. The forwarded
# branch gets buffers between its inverter and the port buffer until the
# tx_data window is centred on it. The tree builder and repair do not balance
# a generated clock against the data that it captures at a port, so this is
# done here on the worst window slack of both corners.

set ::window_corners {slow fast}
set ::forward_prefix u_tx_launch/u_forward_clock/forward_delay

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

proc format_window {slacks} {
    set text ""
    foreach {corner side slack} $slacks {
        append text [format " %s %s %.1f" $corner [expr {$side eq "max" ? "setup" : "hold"}] $slack]
    }
    return $text
}

# -----------------------------------------------------------------------------
# Forwarded branch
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

proc port_buffer {} {
    set block [ord::get_db_block]
    foreach iterm [[[$block findBTerm tx_fwd_clk] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "forward_clock: tx_fwd_clk has no port buffer"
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
# the last is taken out again. Then each buffer in turn is changed to a
# slower threshold voltage (SL, L, R, same footprint) while the worst slack
# improves, which trims the window by a few ps.
proc match_forward_clock {cell} {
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
    trim_forward_clock
}

# Worst setup (max) or hold (min) slack of both corners
proc side_of {slacks side} {
    set worst ""
    foreach {corner path_side slack} $slacks {
        if {$path_side eq $side && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

proc trim_forward_clock {} {
    set best [worst_of [forward_window]]
    foreach inst [forward_buffers] {
        set name [$inst getName]
        while {[regexp {^(.*_ASAP7_75t_)(SL|L)$} [[$inst getMaster] getName] -> stem vt]} {
            set original $stem$vt
            set slower $stem[dict get {SL L L R} $vt]
            replace_cell [get_cells $name] $slower
            set slacks [forward_window]
            set worst [worst_of $slacks]
            if {$worst <= $best} {
                replace_cell [get_cells $name] $original
                break
            }
            set best $worst
            puts "Forwarded clock: $name to $slower,[format_window $slacks]"
        }
    }
}

# On the routed layout each buffer may step one threshold voltage either way.
# The step that improves the worst slack most is taken, until none does. The
# masters share their footprint and pins, so the wires stay as they are.
proc centre_forward_clock {} {
    set steps {SL {L} L {SL R} R {L}}
    set best [worst_of [forward_window]]
    while 1 {
        set chosen {}
        foreach inst [forward_buffers] {
            set name [$inst getName]
            regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [[$inst getMaster] getName] -> stem vt
            foreach other [dict get $steps $vt] {
                set slacks [swap_and_time $inst $stem$other]
                swap_and_time $inst $stem$vt
                if {[worst_of $slacks] > $best} {
                    set best [worst_of $slacks]
                    set chosen [list $inst $stem$other $slacks]
                }
            }
        }
        if {![llength $chosen]} {
            break
        }
        lassign $chosen inst master slacks
        swap_and_time $inst $master
        puts "Forwarded clock: [$inst getName] to $master,[format_window $slacks]"
    }
}

proc swap_and_time {inst master} {
    $inst setDoNotTouch 0
    replace_cell [get_cells [$inst getName]] $master
    $inst setDoNotTouch 1
    return [forward_window]
}

# -----------------------------------------------------------------------------
# Freezing
# -----------------------------------------------------------------------------

# Repair would add hold cells to the narrow side of the window and size the
# launch cells, which moves it off centre. The launch flops, the cells from
# them to the tx_data pins and the forwarded branch are therefore kept as
# they are, and the window is centred again on the routed layout.
proc freeze_forward_window {} {
    set block [ord::get_db_block]
    set frozen [list [port_buffer] [forward_inverter] {*}[forward_buffers]]
    foreach bterm [$block getBTerms] {
        if {![string match {tx_data\[*} [$bterm getName]]} {
            continue
        }
        set net [$bterm getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set port_buffer [$iterm getInst]
            }
        }
        set inverter [driver_of $port_buffer A]
        $net setDoNotTouch 1
        [[$port_buffer findITerm A] getNet] setDoNotTouch 1
        lappend frozen $port_buffer $inverter [driver_of $inverter A]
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
