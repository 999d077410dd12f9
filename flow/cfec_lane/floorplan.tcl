# =============================================================================
# floorplan.tcl  Lane scan flops, fences and pins
# =============================================================================

source $::env(CFEC_ROOT)/flow/scan_swap.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]
set row_height  0.270
set site_width  0.054

# -----------------------------------------------------------------------------
# Procedures
# -----------------------------------------------------------------------------

proc area_of {dbu cells} {
    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

# Cells whose names start with one of the prefixes
proc cells_of {block prefixes} {
    set cells {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        foreach prefix $prefixes {
            if {[string match $prefix* $name]} {
                lappend cells $inst
                break
            }
        }
    }
    return $cells
}

# A fence from x0 y0 to x1 y1 um that holds the cells given
proc fence {block dbu name cells x0 y0 x1 y1} {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                              [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
        $group addInst $inst
    }
    puts [format "Fence %-13s %5d cells  %7.2f %6.2f  %7.2f %6.2f" $name [llength $cells] $x0 $y0 $x1 $y1]
}

# -----------------------------------------------------------------------------
# Receive and transmit sides
# -----------------------------------------------------------------------------

# The receive path is west and the transmit path east, each as wide as its
# share of the synthesized area. The sides are set by their pins, banks and
# the decoder row rather than by fences of their own, because the placer
# closes a fence to every other cell, and the port buffers need rows along
# both edges.
set receive_cells  [cells_of $block {u_rx_capture/ u_rx_fifo/ u_framer/ u_deinterleave/ u_rx_decode/
                                     u_rx_check/ rxf_ grade_threshold}]
set transmit_cells [cells_of $block {u_tx_stage/ u_crc_gen/ u_interleave/ g_encoder u_tx_fifo/
                                     u_tx_launch/}]
set receive_area   [area_of $dbu $receive_cells]
set transmit_area  [area_of $dbu $transmit_cells]

set share [expr {$receive_area / ($receive_area + $transmit_area)}]
set ::cfec_split [expr {$core_left + round(($core_right - $core_left) * $share / $site_width) * $site_width}]
puts [format "Receive share of the area: %.1f%%, split at x = %.3f um" [expr {100.0 * $share}] $::cfec_split]

# -----------------------------------------------------------------------------
# Capture and launch banks
# -----------------------------------------------------------------------------

# The fences hold through global placement only and are released before
# repair, which would have to put its buffers outside them.

# Each bank lies in rows along the south edge under its pins, so that every
# data pin reaches its flop by a short wire of about equal length. The two
# rows below the banks stay open for the port buffers.
set capture_cells [cells_of $block {u_rx_capture/}]
set launch_cells  [cells_of $block {u_tx_launch/tx_data u_tx_launch/u_forward_clock/}]

set bank_bottom [expr {$core_bottom + 2 * $row_height}]
set bank_top    [expr {$bank_bottom + 4 * $row_height}]
fence $block $dbu capture_bank $capture_cells $core_left $bank_bottom $::cfec_split $bank_top
fence $block $dbu launch_bank  $launch_cells  $::cfec_split $bank_bottom $core_right $bank_top

# -----------------------------------------------------------------------------
# Decoder row
# -----------------------------------------------------------------------------

# Every decoder takes symbols from every row, so the decoders stand in a row
# across the receive side with the row buffer in their middle. The band is
# as tall as these cells need at the design's utilization, and each column is
# as wide as its share of the band's area.
set decoders {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_rx_decode/g_decoder\[(\d+)\]\.u_decoder/} $name -> pair]} {
        dict lappend decoders $pair $inst
    }
}
set row_buffer_cells [cells_of $block {u_deinterleave/}]

set pairs   [lsort -integer [dict keys $decoders]]
set middle  [lindex $pairs [expr {[llength $pairs] / 2}]]
set columns {}
foreach pair $pairs {
    if {$pair == $middle && [llength $pairs] > 1} {
        lappend columns row_buffer $row_buffer_cells
    }
    lappend columns decoder_$pair [dict get $decoders $pair]
}
if {[llength $pairs] == 1} {
    lappend columns row_buffer $row_buffer_cells
}

set band_area 0.0
dict for {name cells} $columns {
    set band_area [expr {$band_area + [area_of $dbu $cells]}]
}
set band_width  [expr {$::cfec_split - $core_left}]
set band_height [expr {ceil($band_area * $::env(CFEC_ROUTED_GROWTH) / $::env(CFEC_UTILIZATION)
                            / $band_width / $row_height) * $row_height}]
set band_bottom [expr {$bank_top + round(($core_top - $bank_top - $band_height) / 2.0 / $row_height) * $row_height}]
set band_top    [expr {$band_bottom + $band_height}]

set x $core_left
dict for {name cells} $columns {
    set right [expr {$x + round($band_width * [area_of $dbu $cells] / $band_area / $site_width) * $site_width}]
    if {$name eq [lindex $columns end-1]} {
        set right $::cfec_split
    }
    fence $block $dbu $name $cells $x $band_bottom $right $band_top
    set x $right
}

source $::env(CFEC_ROOT)/flow/cfec_lane/pins.tcl
