# =============================================================================
# route_global.tcl  Top clock trunk layers and repair margins
# =============================================================================

source $::env(CFEC_ROOT)/flow/cfec_top/route_common.tcl
cfec_clock_wires

set ::env(SETUP_SLACK_MARGIN) $::env(CFEC_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN)  $::env(CFEC_GRT_HOLD_MARGIN)

# The stage's repair gets the delay cells and the hold options
if {[info procs ::cfec_stage_repair_timing] eq ""} {
    rename ::repair_timing_helper ::cfec_stage_repair_timing
    proc ::repair_timing_helper {args} {
        cfec_free_hold_cells
        ::cfec_stage_repair_timing {*}$::env(CFEC_HOLD_REPAIR_ARGS) {*}$args
    }
}

# -----------------------------------------------------------------------------
# Layer reserve
# -----------------------------------------------------------------------------

# The band's east-west buses fill its horizontal layers to about 90% of what
# the router leaves them with a quarter of each layer kept back, so a few
# gcells over the streams overflowed. M6 holds no pin at this level (cell
# pins are on M1, SRAM pins on M4 and lane pins on M5), and its supply
# straps are blocked apart, so the detailed router needs little of it in
# reserve: it keeps CFEC_M6_ADJUSTMENT of M6 back instead.
set_global_routing_layer_adjustment M6 $::env(CFEC_M6_ADJUSTMENT)

# -----------------------------------------------------------------------------
# Clock trunks
# -----------------------------------------------------------------------------

# The nets of a clock tree that feed only further clock repeaters and span
# more than CFEC_TRUNK_SPAN are its trunk, which goes on the thick layers of
# CFEC_TRUNK_LAYERS, away from the signal traffic below. The list is left in
# ::cfec_trunk_nets for the router's own layer assignment.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set trunk {}
foreach clock {core_clk hclk} {
    foreach {net inverted} [cfec_buffered_clock_nets $clock] {
        set buffers_only 1
        set x0 {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] ok x y
            if {$x0 eq ""} {
                lassign [list $x $y $x $y] x0 y0 x1 y1
            }
            set x0 [expr {min($x0, $x)}]
            set y0 [expr {min($y0, $y)}]
            set x1 [expr {max($x1, $x)}]
            set y1 [expr {max($y1, $y)}]
            if {[$iterm isInputSignal] && ![cfec_is_repeater [$iterm getInst]]} {
                set buffers_only 0
            }
        }
        set span [expr {double($x1 - $x0 + $y1 - $y0) / $dbu}]
        if {$buffers_only && $span > $::env(CFEC_TRUNK_SPAN)} {
            lappend trunk [$net getName]
        }
    }
}
set ::cfec_trunk_nets $trunk
puts "Clock trunk: [llength $trunk] nets"
