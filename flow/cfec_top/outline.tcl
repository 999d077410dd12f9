# =============================================================================
# outline.tcl  Top outline from the lane, SRAM and band sizes
# =============================================================================

# The top is as wide as eight lanes and seven gaps, and as tall as a lane,
# the channel above it, an SRAM and the north band of standard-cell rows,
# with a margin of four rows on the east, west and north edges for the pins.
# The core reaches down to the south edge, because the lanes stand on it.
set db   [ord::get_db]
set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
set lane [$db findMaster cfec_lane]
set sram [$db findMaster $::env(CFEC_SRAM_MASTER)]

set lane_width  [expr {double([$lane getWidth]) / $dbu}]
set lane_height [expr {double([$lane getHeight]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set spacing     $::env(CFEC_LANE_SPACING)
set channel     $::env(CFEC_CHANNEL)
set band        $::env(CFEC_BAND)
set margin      1.08
set row_height  0.270
set site_width  0.054

set die_width  [expr {ceil((8.0 * $lane_width + 7.0 * $spacing) / $site_width) * $site_width + 2.0 * $margin}]
set core_top   [expr {ceil(($lane_height + $channel + $sram_height + $band) / $row_height) * $row_height}]
set die_height [expr {$core_top + $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin 0.0 [expr {$die_width - $margin}] $core_top]

puts [format "Top outline: lane %.3f x %.3f um, band %.2f um, die %.3f x %.3f um" \
          $lane_width $lane_height $band $die_width $die_height]
