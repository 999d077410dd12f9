# =============================================================================
# outline.tcl  Lane outline from the synthesized cell area
# =============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Cell area with scan flops
# -----------------------------------------------------------------------------

# Plain flops become their scan twins after the floorplan, so their area is
# counted as the twin's.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFF([HL])QNx(\d)(_ASAP7_75t_\w+)$} [$master getName] -> edge size vt]} {
        set twin [$db findMaster SDF${edge}x${size}${vt}]
        if {$twin ne "NULL"} {
            set master $twin
        }
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# The core holds the routed cells at the target utilization. Routed area is
# estimated as the scan netlist's area times the growth that repair, the clock
# tree and taps add. The die is a 5:2 rectangle around the core, with a margin
# of four rows for the pins, and all edges lie on the site and row grid.
set growth      $::env(CFEC_ROUTED_GROWTH)
set utilization $::env(CFEC_UTILIZATION)
set aspect      $::env(CFEC_ASPECT_RATIO)
set margin      1.08
set site_width  0.054
set row_height  0.270

set core_area [expr {$cell_area * $growth / $utilization}]
set a [expr {$aspect}]
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set core_height [expr {ceil(($die_height - 2.0 * $margin) / $row_height) * $row_height}]
set core_width  [expr {ceil((($core_height + 2.0 * $margin) * $aspect - 2.0 * $margin) / $site_width) * $site_width}]
set die_width   [expr {$core_width + 2.0 * $margin}]
set die_height  [expr {$core_height + 2.0 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                          [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Lane outline: cell area with scan %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
          $cell_area $core_width $core_height $die_width $die_height]
