# =============================================================================
# macros.tcl  Top placement of lanes, SRAMs, blockages, pins and fences
# =============================================================================

source $::env(CFEC_ROOT)/flow/cfec_top/tracks.tcl

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core_left  [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top   [expr {double([$core yMax]) / $dbu}]
set halo_x     $::env(MACRO_ROWS_HALO_X)
set halo_y     $::env(MACRO_ROWS_HALO_Y)

# -----------------------------------------------------------------------------
# Lanes and buffers
# -----------------------------------------------------------------------------

set lanes {}
set buffers {}
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {g_group\\?\[(\d+)\\?\]} $name -> group]} {
        continue
    }
    if {$master eq "cfec_lane"} {
        dict set lanes $group $inst
    } elseif {$master eq $::env(CFEC_SRAM_MASTER)} {
        dict set buffers $group [expr {[string match *u_rx_buf* $name] ? "receive" : "replay"}] $inst
    }
}
if {[dict size $lanes] != 8 || [dict size $buffers] != 8} {
    error "macros: found [dict size $lanes] lanes and buffers of [dict size $buffers] groups, not 8"
}

set lane_master [[dict get $lanes 0] getMaster]
set sram_master [[dict get $buffers 0 receive] getMaster]
set lane_width  [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]
set sram_width  [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]

# Places a macro at the given corner, or as little east and up of it as puts
# every signal pin on a track of its layer, and returns the corner in
# microns. The search reaches one micron along each axis.
proc place_on_tracks {inst x y orientation} {
    upvar dbu dbu
    set name [$inst getName]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set shift_x [cfec_track_shift $inst x $dbu]
    set shift_y [cfec_track_shift $inst y $dbu]
    $inst setPlacementStatus PLACED
    set x [expr {$x + double($shift_x) / $dbu}]
    set y [expr {$y + double($shift_y) / $dbu}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] left bottom
    return [list [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}]]
}

# Lanes stand in group order along the south edge, at R0 with their south
# edge on the die's, CFEC_LANE_SPACING apart or the least more that keeps
# each on the tracks of its pins. Above each, across the channel, the
# receive buffer is mirrored at the west end, so that its pins face east,
# and the replay buffer stands at R0 at the east end with its pins facing
# west. Both rise by the least that puts their pins on the tracks.
set lane_x {}
set x $core_left
for {set group 0} {$group < 8} {incr group} {
    lassign [place_on_tracks [dict get $lanes $group] $x 0.0 R0] x y
    if {$y != 0.0} {
        error "macros: lane $group would stand [format %.3f $y] um above the south edge"
    }
    lappend lane_x $x
    set x [expr {$x + $lane_width + $::env(CFEC_LANE_SPACING)}]
}
if {[lindex $lane_x end] + $lane_width > $core_right + 1e-6} {
    error "macros: lane 7 ends at [expr {[lindex $lane_x end] + $lane_width}] um, beyond the core"
}

set sram_bottom {}
for {set group 0} {$group < 8} {incr group} {
    set x [lindex $lane_x $group]
    set nominal [expr {$lane_height + $::env(CFEC_CHANNEL)}]
    foreach {kind left orientation} [list receive $x MY replay [expr {$x + $lane_width - $sram_width}] R0] {
        lassign [place_on_tracks [dict get $buffers $group $kind] $left $nominal $orientation] left bottom
        if {$sram_bottom eq ""} {
            set sram_bottom $bottom
        } elseif {abs($bottom - $sram_bottom) > 1e-6} {
            error "macros: $kind buffer $group at y = $bottom um, the others at $sram_bottom um"
        }
    }
}
set sram_top [expr {$sram_bottom + $sram_height}]

set gaps {}
for {set group 1} {$group < 8} {incr group} {
    lappend gaps [format %.3f [expr {[lindex $lane_x $group] - [lindex $lane_x [expr {$group - 1}]] - $lane_width}]]
}
puts [format "Macros: lanes from x = %.3f um, gaps %s um, channel %.3f um, band %.3f um" \
          [lindex $lane_x 0] [join [lsort -unique $gaps] /] [expr {$sram_bottom - $lane_height}] \
          [expr {$core_top - $sram_top}]]
if {$core_top - $sram_top < $::env(CFEC_BAND) - 1e-6} {
    error "macros: the band above the SRAMs is [expr {$core_top - $sram_top}] um, less than $::env(CFEC_BAND)"
}

set off_track 0
foreach {master layer on off} [cfec_macro_pins_on_track] {
    puts [format "Macro pins on track: %-16s %-3s %6d on, %d off" $master $layer $on $off]
    incr off_track $off
}
if {$off_track} {
    error "macros: $off_track macro pins lie off the tracks of their layer"
}

# -----------------------------------------------------------------------------
# Placement blockages
# -----------------------------------------------------------------------------

# The gaps between the lanes are reached from above by M7 alone, so no cell
# may stand there.
for {set group 1} {$group < 8} {incr group} {
    set west [expr {[lindex $lane_x [expr {$group - 1}]] + $lane_width}]
    set east [lindex $lane_x $group]
    odb::dbBlockage_create $block [expr {round($west * $dbu)}] 0 [expr {round($east * $dbu)}] \
        [expr {round($lane_height * $dbu)}]
}

# The lanes and the gaps between them take the whole height of the lanes, so
# no row stays below their top. The rows in the gaps would keep no taps and
# would cross the blockages.
set lane_top [expr {round($lane_height * $dbu)}]
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] <= $lane_top} {
        odb::dbRow_destroy $row
    }
}

# -----------------------------------------------------------------------------
# South edge: PHY pins under the lanes' own
# -----------------------------------------------------------------------------

# Each PHY port takes the shape of the lane pin that it feeds, on the same
# layer, so the two meet at the die edge with no routing of the top between
# them. The pin placer cannot do this, since it treats the lane as a blockage.
set phy 0
dict for {group lane} $lanes {
    lassign [$lane getLocation] origin_x origin_y
    foreach iterm [$lane getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![llength [$net getBTerms]] || [[$iterm getBBox] yMin] > 0} {
            continue
        }
        foreach bterm [$net getBTerms] {
            set pin [odb::dbBPin_create $bterm]
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach shape [$mpin getGeometry] {
                    odb::dbBox_create $pin [$shape getTechLayer] \
                        [expr {$origin_x + [$shape xMin]}] [expr {$origin_y + [$shape yMin]}] \
                        [expr {$origin_x + [$shape xMax]}] [expr {$origin_y + [$shape yMax]}]
                }
            }
            $pin setPlacementStatus FIRM
            incr phy
        }
    }
}
if {$phy != 8 * 175} {
    error "macros: placed $phy PHY pins on the lanes' pins, not [expr {8 * 175}]"
}


# -----------------------------------------------------------------------------
# North edge: streams, registers and scan
# -----------------------------------------------------------------------------

# Middle of the gap west of lane k, the boundary between groups k-1 and k
proc boundary {k} {
    upvar lane_x lane_x lane_width lane_width
    return [expr {([lindex $lane_x [expr {$k - 1}]] + $lane_width + [lindex $lane_x $k]) / 2.0}]
}

# North pins stand on the M5 tracks
set pin_tracks [lsort -integer -unique [[$block findTrackGrid [$tech findLayer M5]] getGridX]]
set pin_pitch  [expr {double([lindex $pin_tracks 1] - [lindex $pin_tracks 0]) / $dbu}]

proc nearest_track {x} {
    upvar pin_tracks tracks dbu dbu
    set position [expr {round($x * $dbu)}]
    set index [lsearch -sorted -integer -bisect $tracks $position]
    if {$index < 0} {
        return 0
    }
    if {$index + 1 < [llength $tracks]
        && [lindex $tracks [expr {$index + 1}]] - $position < $position - [lindex $tracks $index]} {
        incr index
    }
    return $index
}

proc place_north {name index} {
    upvar pin_tracks tracks dbu dbu die_height die_height
    place_pin -pin_name $name -layer M5 -location [list [expr {double([lindex $tracks $index]) / $dbu}] $die_height] \
        -force_to_die_boundary
}

proc bits {bus low high} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$bus\[$bit\]"
    }
    return $names
}

proc interleave {first second} {
    set names {}
    foreach one $first other $second {
        lappend names $one $other
    }
    return $names
}

# Stream s's pins stand over the boundary between groups 4s+1 and 4s+2,
# where its output stage and skid buffer are, one every
# CFEC_STREAM_PIN_TRACKS tracks. The four handshake pins are in the middle,
# with bits 0 to 127 west and 128 to 255 east of them, the transmit and
# receive pins of each bit side by side. With each direction's data in a
# block of its own at one end of the run, its nets ran along the north edge
# to entries spread over the whole stage and overflowed the horizontal
# layers there. The AHB port, the clocks, resets and scan enable, and the
# hclk chain lie over the middle boundary, above the register block.
set runs {}
for {set stream 0} {$stream < 2} {incr stream} {
    lappend runs [boundary [expr {4 * $stream + 2}]] $::env(CFEC_STREAM_PIN_TRACKS) \
        [concat [interleave [bits noc_tx${stream}_data 0 127] [bits noc_rx${stream}_data 0 127]] \
                noc_rx${stream}_valid noc_rx${stream}_ready noc_tx${stream}_valid noc_tx${stream}_ready \
                [interleave [bits noc_tx${stream}_data 128 255] [bits noc_rx${stream}_data 128 255]]]
}
lappend runs [boundary 4] $::env(CFEC_CONTROL_PIN_TRACKS) \
    [concat core_clk core_rst_n hclk hresetn ahb_hsel ahb_hready [bits ahb_haddr 0 11] \
            [bits ahb_htrans 0 1] ahb_hwrite [bits ahb_hsize 0 2] [bits ahb_hwdata 0 31] \
            [bits ahb_hrdata 0 31] ahb_hreadyout ahb_hresp scan_en scan_in\[38\] scan_out\[38\]]

# A lane's own scan ports sit over the middle of the lane, and the top's six
# core_clk chains, stitched in six slices of the die from west to east, each
# down its west half and up its east half, have their ports at the quarter
# points of their slices. Where these fall within a run they take their
# place in its order.
set slice   [expr {$die_width / 6.0}]
set singles {}
for {set group 0} {$group < 8} {incr group} {
    set lane_middle [expr {[lindex $lane_x $group] + $lane_width / 2.0}]
    set names [concat [bits scan_in [expr {4 * $group}] [expr {4 * $group + 3}]] \
                      [bits scan_out [expr {4 * $group}] [expr {4 * $group + 3}]]]
    foreach name $names offset {-1.75 -1.25 -0.75 -0.25 0.25 0.75 1.25 1.75} {
        lappend singles $name [expr {$lane_middle + $offset}]
    }
}
for {set chain 0} {$chain < 6} {incr chain} {
    lappend singles "scan_in\[[expr {32 + $chain}]\]"  [expr {($chain + 0.25) * $slice}]
    lappend singles "scan_out\[[expr {32 + $chain}]\]" [expr {($chain + 0.75) * $slice}]
}

set run_width {}
foreach {centre tracks names} $runs {
    set count [llength $names]
    set half  [expr {$count * $tracks * $pin_pitch / 2.0}]
    set inserts {}
    set others  {}
    foreach {name x} $singles {
        if {$x >= $centre - $half && $x < $centre + $half} {
            lappend inserts [list [expr {($x - $centre + $half) / (2.0 * $half) * $count}] $name]
        } else {
            lappend others $name $x
        }
    }
    foreach insert [lsort -real -decreasing -index 0 $inserts] {
        lassign $insert at name
        set names [linsert $names [expr {int(ceil($at))}] $name]
    }
    set singles $others
    set index [expr {[nearest_track $centre] - ([llength $names] - 1) * $tracks / 2}]
    lappend run_width $centre [expr {[llength $names] * $tracks * $pin_pitch}]
    foreach name $names {
        place_north $name $index
        incr index $tracks
    }
}
foreach {name x} $singles {
    place_north $name [nearest_track $x]
}

set unplaced [lmap bterm [$block getBTerms] {
    expr {[llength [$bterm getBPins]] || [$bterm getSigType] ne "SIGNAL" ? [continue] : [$bterm getName]}
}]
if {[llength $unplaced]} {
    error "macros: [llength $unplaced] ports have no pin, such as [lindex $unplaced 0]"
}

# -----------------------------------------------------------------------------
# Fences
# -----------------------------------------------------------------------------

# Each group's retry unit and buffers stand in the channel over its lane,
# where the lane's flit pins are, and in the column between its two SRAMs.
# The group's receive and transmit hops and its register stage stand in the
# band over the lane. Each stream's output stage and skid buffer stand in
# the band over the boundary between groups 4s+1 and 4s+2, under the
# stream's pins, and the register block, the AHB slave and the reset
# synchronizers over the middle boundary. The band over the other lane gaps
# stays free for the few cells of no unit. A box in the band is as wide as
# its cells need at CFEC_BAND_DENSITY. The fences hold through global
# placement only and are released before repair, like the lane's.
set band_bottom [expr {$sram_top + $halo_y}]
set band_height [expr {$core_top - $band_bottom}]

# Cells whose names match one of the patterns, without the blocks. A pattern
# is a name prefix, or a bus name and a range of bits.
proc cells_of {block patterns} {
    set cells {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            continue
        }
        foreach pattern $patterns {
            lassign $pattern prefix low high
            if {$low eq ""} {
                set match [string equal -length [string length $prefix] $prefix $name]
            } else {
                set match [expr {[regexp "^$prefix\\\[(\\d+)\\\]" $name -> bit] && $bit >= $low && $bit <= $high}]
            }
            if {$match} {
                lappend cells $inst
                break
            }
        }
    }
    return $cells
}

proc cell_area {cells} {
    upvar dbu dbu
    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

# Box of the band centred on boundary k, wide enough for the cells and at
# least as wide as the run of pins above it. Narrower, the box drew the pins'
# nets sideways along the north edge, where they overflowed the horizontal
# layers.
proc band_box {cells k} {
    upvar band_bottom band_bottom band_height band_height core_top core_top dbu dbu
    upvar lane_x lane_x lane_width lane_width run_width run_width
    set centre [boundary $k]
    set width  [expr {[cell_area $cells] / ($band_height * $::env(CFEC_BAND_DENSITY))}]
    dict for {run_centre run} $run_width {
        if {abs($run_centre - $centre) < 1e-6} {
            set width [expr {max($width, $run)}]
        }
    }
    return [list [expr {$centre - $width / 2.0}] $band_bottom [expr {$centre + $width / 2.0}] $core_top]
}

set fences   {}
set fence_of [dict create]

proc fence {name cells boxes} {
    upvar fences fences fence_of fence_of
    if {![llength $cells]} {
        error "macros: fence $name holds no cell"
    }
    dict set fences $name [list $boxes $cells]
    foreach inst $cells {
        dict set fence_of [$inst getName] $name
    }
}

set taken {}
for {set stream 0} {$stream < 2} {incr stream} {
    set cells [cells_of $block [list "g_stream\[$stream\].u_noc_rx_arb/" "g_stream\[$stream\].u_noc_tx_demux/" \
                                     [list stream_rst_n $stream $stream]]]
    set box [band_box $cells [expr {4 * $stream + 2}]]
    fence stream_$stream $cells $box
    lappend taken $box
}
set cells [cells_of $block {u_regs/ u_ahb_slave/ u_core_reset_sync/ u_hclk_core_reset_sync/ u_core_hresetn_sync/}]
set box [band_box $cells 4]
fence registers $cells $box
lappend taken $box

for {set group 0} {$group < 8} {incr group} {
    set x [lindex $lane_x $group]
    fence group_$group \
        [cells_of $block [list "g_group\[$group\].u_retry/" "g_group\[$group\].u_replay_buf/" \
                               "g_group\[$group\].u_rx_buf/" "g_group\[$group\].u_reset_sync/" \
                               "g_group\[$group\].group_rst_n"]] \
        [list $x $lane_height [expr {$x + $lane_width}] $sram_bottom \
              [expr {$x + $sram_width + $halo_x}] $sram_bottom [expr {$x + $lane_width - $sram_width - $halo_x}] $sram_top]

    # The band over the lane, less the boxes of a stream or the register
    # block that reach into it from a boundary
    set west $x
    set east [expr {$x + $lane_width}]
    foreach box $taken {
        lassign $box left bottom right top
        if {$right > $west && $left < $west} {
            set west $right
        }
        if {$left < $east && $right > $east} {
            set east $left
        }
    }
    fence hops_$group \
        [cells_of $block [list "g_group\[$group\].u_rx_hop/" "g_group\[$group\].u_tx_hop/" \
                               "g_group\[$group\].u_group_regs/"]] \
        [list $west $band_bottom $east $core_top]
}

# Synthesis moves some gates across module borders into the top. Each such
# gate joins the fence that most of its neighbours are in, or stays free
# where it has none. Registers take no part in this, since each has its
# fence by name.
for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[dict exists $fence_of [$inst getName]] || [$master getType] ne "CORE" || [$master isSequential]} {
            continue
        }
        set votes [dict create]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [[$other getInst] getName]
                if {[dict exists $fence_of $neighbour]} {
                    dict incr votes [dict get $fence_of $neighbour]
                }
            }
        }
        if {[dict size $votes]} {
            set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
            set cells [lindex [dict get $fences $best] 1]
            lappend cells $inst
            dict set fences $best [list [lindex [dict get $fences $best] 0] $cells]
            dict set fence_of [$inst getName] $best
        }
    }
}

dict for {name fence} $fences {
    lassign $fence boxes cells
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    set area 0.0
    foreach {x0 y0 x1 y1} $boxes {
        odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                                  [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
        set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
        $group addInst $inst
    }
    puts [format "Fence %-9s %5d cells, %7.1f um2 of cells in %d boxes of %7.1f um2" \
              $name [llength $cells] [cell_area $cells] [expr {[llength $boxes] / 4}] $area]
}
