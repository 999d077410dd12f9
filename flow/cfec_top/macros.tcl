# =============================================================================
# macros.tcl  Top placement of lanes, SRAMs, pins and fences
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set margin     1.08

# -----------------------------------------------------------------------------
# Lanes and buffers
# -----------------------------------------------------------------------------

# Lanes stand in group order along the south edge, at R0 with their south
# edge on the die's. Above each, across the channel, the receive buffer is
# mirrored at the west end, so that its pins face east, and the replay buffer
# stands at R0 at the east end with its pins facing west. The group's retry
# and buffer logic fills the space between them, over the lane's north pins.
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
    } elseif {$master eq "fakeram7_64x256"} {
        dict set buffers $group [expr {[string match *u_rx_buf* $name] ? "receive" : "replay"}] $inst
    }
}
if {[dict size $lanes] != 8 || [dict size $buffers] != 8} {
    error "macros: found [dict size $lanes] lanes and buffers of [dict size $buffers] groups, not 8"
}

set lane_master [[dict get $lanes 0] getMaster]
set lane_width  [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]
set sram_width  [expr {double([[[dict get $buffers 0 receive] getMaster] getWidth]) / $dbu}]
set sram_bottom [expr {$lane_height + $::env(CFEC_CHANNEL)}]

for {set group 0} {$group < 8} {incr group} {
    set x [expr {$margin + $group * ($lane_width + $::env(CFEC_LANE_SPACING))}]
    set placements [list [dict get $lanes $group] $x 0.0 R0 \
                         [dict get $buffers $group receive] $x $sram_bottom MY \
                         [dict get $buffers $group replay] [expr {$x + $lane_width - $sram_width}] \
                         $sram_bottom R0]
    foreach {inst left bottom orientation} $placements {
        place_macro -macro_name [$inst getName] -location [list $left $bottom] \
            -orientation $orientation -exact
        $inst setPlacementStatus FIRM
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
    lassign [$lane getLocation] lane_x lane_y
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
                        [expr {$lane_x + [$shape xMin]}] [expr {$lane_y + [$shape yMin]}] \
                        [expr {$lane_x + [$shape xMax]}] [expr {$lane_y + [$shape yMax]}]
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

# Pins spread evenly between x0 and x1 on the north edge, in the order given
proc place_north {names x0 x1 y} {
    set pitch [expr {($x1 - $x0) / [llength $names]}]
    set x [expr {$x0 + $pitch / 2.0}]
    foreach name $names {
        place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}

proc bits {bus low high} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$bus\[$bit\]"
    }
    return $names
}

# The AHB port, the clocks, resets and scan enable, and the hclk chain lie at
# the middle of the edge, between groups 3 and 4.
set middle  [expr {$die_width / 2.0}]
set control [concat core_clk core_rst_n hclk hresetn ahb_hsel ahb_hready [bits ahb_haddr 0 11] \
                    [bits ahb_htrans 0 1] ahb_hwrite [bits ahb_hsize 0 2] [bits ahb_hwdata 0 31] \
                    [bits ahb_hrdata 0 31] ahb_hreadyout ahb_hresp scan_en scan_in\[38\] scan_out\[38\]]
set control_half [expr {[llength $control] * 0.5 / 2.0}]
place_north $control [expr {$middle - $control_half}] [expr {$middle + $control_half}] $die_height

# Stream s serves groups 4s to 4s+3, and its pins lie over the middle two of
# these lanes, so that the skid buffer and the output register stand at most
# about two lanes from every group of the stream. The four handshake pins
# are in the middle, the receive data on both sides of them and the transmit
# data outside. A lane's own scan ports sit over the middle of the lane, and
# the top's six core_clk chains, stitched in six slices of the die from west
# to east, each down its west half and up its east half, have their ports at
# the quarter points of their slices. Where these fall among a stream's pins
# they take their place in its order.
set lane_pitch [expr {$lane_width + $::env(CFEC_LANE_SPACING)}]
set slice      [expr {$die_width / 6.0}]
set singles    {}
for {set group 0} {$group < 8} {incr group} {
    set lane_middle [expr {$margin + $group * $lane_pitch + $lane_width / 2.0}]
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

for {set stream 0} {$stream < 2} {incr stream} {
    set left  [expr {$margin + (4 * $stream + 1) * $lane_pitch}]
    set right [expr {$margin + (4 * $stream + 2) * $lane_pitch + $lane_width}]
    set names [concat [bits noc_tx${stream}_data 0 127] [bits noc_rx${stream}_data 0 127] \
                      noc_rx${stream}_valid noc_rx${stream}_ready noc_tx${stream}_valid noc_tx${stream}_ready \
                      [bits noc_rx${stream}_data 128 255] [bits noc_tx${stream}_data 128 255]]
    set count [llength $names]
    set inserts {}
    set others  {}
    foreach {name x} $singles {
        if {$x >= $left && $x < $right} {
            lappend inserts [list [expr {($x - $left) / ($right - $left) * $count}] $name]
        } else {
            lappend others $name $x
        }
    }
    foreach insert [lsort -real -decreasing -index 0 $inserts] {
        lassign $insert at name
        set names [linsert $names [expr {int(ceil($at))}] $name]
    }
    set singles $others
    place_north $names $left $right $die_height
}
foreach {name x} $singles {
    place_pin -pin_name $name -layer M5 -location [list $x $die_height] -force_to_die_boundary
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
# A stream's arbiter and demultiplexer stand under its pins, in the upper
# parts of the columns of its middle two groups and below the channel in the
# gap between these lanes, and the register block with the AHB slave
# likewise in the middle of the die. The reset synchronizers stand in the
# middle gap above the channel, each stream's reset register in its own
# gap, and the copy registers between the groups and the register block in
# the four other gaps, so that no register-to-register wire is longer than
# about two lanes. The placer keeps every other cell out of a fence, so the
# middle gap below the channel stays free for the few cells of no unit. The
# fences hold through global placement only and are released before repair,
# like the lane's.
set core_top     [expr {double([[$block getCoreArea] yMax]) / $dbu}]
set column_left  [expr {$sram_width + $::env(MACRO_ROWS_HALO_X)}]
set column_right [expr {$lane_width - $sram_width - $::env(MACRO_ROWS_HALO_X)}]
set shared_top   [expr {$sram_bottom + $::env(CFEC_GROUP_COLUMN)}]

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

# Box of the gap east of lane k, from y0 to y1
proc gap {k y0 y1} {
    upvar margin margin lane_pitch lane_pitch lane_width lane_width
    set x [expr {$margin + $k * $lane_pitch + $lane_width}]
    return [list $x $y0 [expr {$x + $lane_pitch - $lane_width}] $y1]
}

# Box of the upper part of lane k's column, which a group shares
proc upper_column {k} {
    upvar margin margin lane_pitch lane_pitch column_left column_left column_right column_right
    upvar shared_top shared_top core_top core_top
    set x [expr {$margin + $k * $lane_pitch}]
    return [list [expr {$x + $column_left}] $shared_top [expr {$x + $column_right}] $core_top]
}

# Groups 0 and 7 keep their whole columns
for {set group 0} {$group < 8} {incr group} {
    set x [expr {$margin + $group * $lane_pitch}]
    set top [expr {$group == 0 || $group == 7 ? $core_top : $shared_top}]
    fence group_$group \
        [cells_of $block [list "g_group\[$group\].u_retry/" "g_group\[$group\].u_replay_buf/" \
                               "g_group\[$group\].u_rx_buf/" "g_group\[$group\].u_reset_sync/" \
                               "g_group\[$group\].group_rst_n"]] \
        [list $x $lane_height [expr {$x + $lane_width}] $sram_bottom \
              [expr {$x + $column_left}] $sram_bottom [expr {$x + $column_right}] $top]
}

for {set stream 0} {$stream < 2} {incr stream} {
    set west [expr {4 * $stream + 1}]
    fence stream_$stream [cells_of $block [list "g_stream\[$stream\]."]] \
        [concat [upper_column $west] [gap $west 0.0 $lane_height] [upper_column [expr {$west + 1}]]]
    fence stream_reset_$stream [cells_of $block [list [list stream_rst_n $stream $stream]]] \
        [gap $west $lane_height $core_top]
}

fence registers [cells_of $block {u_regs/ u_ahb_slave/}] [concat [upper_column 3] [upper_column 4]]
fence reset [cells_of $block {u_core_reset_sync/ u_hclk_core_reset_sync/ u_core_hresetn_sync/}] \
    [gap 3 $lane_height $core_top]

# Copy registers: report_near holds 39 bits and config_near 14 bits a unit
fence copies_0 [cells_of $block {g_group[0].g_far. {config_far 0 13}}] [gap 0 0.0 $core_top]
fence copies_2 [cells_of $block {{report_near 0 155} {config_near 0 13}}] [gap 2 0.0 $core_top]
fence copies_4 [cells_of $block {{report_near 156 311} {config_near 14 27}}] [gap 4 0.0 $core_top]
fence copies_6 [cells_of $block {g_group[7].g_far. {config_far 14 27}}] [gap 6 0.0 $core_top]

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
    foreach {x0 y0 x1 y1} $boxes {
        odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                                  [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
        $group addInst $inst
    }
    puts [format "Fence %-9s %5d cells in %d boxes" $name [llength $cells] [expr {[llength $boxes] / 4}]]
}
