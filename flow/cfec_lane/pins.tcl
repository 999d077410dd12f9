# =============================================================================
# pins.tcl  Lane pins on the north and south edges
# =============================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set width  [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# Pins spread evenly between x0 and x1 on one edge, in the order given
proc place_row {names x0 x1 y} {
    set pitch [expr {($x1 - $x0) / [llength $names]}]
    set x [expr {$x0 + $pitch / 2.0}]
    foreach name $names {
        place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}

# Bits of a bus from low to high
proc bits {bus low high} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$bus\[$bit\]"
    }
    return $names
}

# -----------------------------------------------------------------------------
# South edge: PHY
# -----------------------------------------------------------------------------

# Each subchannel's 16 data bits and, on receive, its two grade bits lie
# together, in subchannel order. The clock and reset pins sit in the middle
# of their span, so that the clock tree reaches both ends alike.
set inset 1.0

set receive {}
for {set subchannel 0} {$subchannel < 5} {incr subchannel} {
    lappend receive {*}[bits rx_data [expr {16 * $subchannel}] [expr {16 * $subchannel + 15}]]
    lappend receive {*}[bits rx_grade [expr {2 * $subchannel}] [expr {2 * $subchannel + 1}]]
}
set receive [linsert $receive [expr {[llength $receive] / 2}] rx_rst_n rx_fclk]
place_row $receive $inset $::cfec_split 0.0

set transmit [bits tx_data 0 79]
set transmit [linsert $transmit [expr {[llength $transmit] / 2}] tx_rst_n tx_clk tx_fwd_clk]
place_row $transmit $::cfec_split [expr {$width - $inset}] 0.0

# -----------------------------------------------------------------------------
# North edge: flits, registers, core clock and scan
# -----------------------------------------------------------------------------

# Received flits leave in the west, flits to send enter in the east, and the
# core clock, resets, events and scan ports lie between them. The whole edge
# has one pitch, because the flit buses need more room than the transmit
# region alone has.
set received [concat rxf_valid [bits rxf_status 0 3] [bits rxf_flit 0 239]]
set control  [concat evt_locked evt_slip [bits cfg_grade_threshold 0 1] core_rst_n core_clk \
                     scan_en [bits scan_in 0 3] [bits scan_out 0 3]]
set to_send  [concat txf_valid txf_flush txf_epoch txf_take txf_take_epoch [bits txf_flit 0 239]]
place_row [concat $received $control $to_send] $inset [expr {$width - $inset}] $height
