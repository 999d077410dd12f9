# =============================================================================
# macros.tcl  Top placement of lanes, SRAMs and pins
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

# Stream s serves groups 4s to 4s+3, so its pins lie over those lanes, with
# the valid and ready pins in the middle of their data bits, because ready
# loads every bit's output register and valid every bit's skid entry. Each
# lane's own scan ports sit in the middle of its share of the stream's pins,
# above the lane's scan pins. The top's six core_clk chains are stitched in
# six slices of the die from west to east, each down its west half and up
# its east half, so their ports go to the quarter points of their slices.
set slice [expr {$die_width / 6.0}]
for {set chain 0} {$chain < 6} {incr chain} {
    dict set slice_pins [expr {32 + $chain}] [list [expr {($chain + 0.25) * $slice}] [expr {($chain + 0.75) * $slice}]]
}
for {set stream 0} {$stream < 2} {incr stream} {
    set pins [concat [bits noc_rx${stream}_data 0 127] noc_rx${stream}_valid noc_rx${stream}_ready \
                     [bits noc_rx${stream}_data 128 255] \
                     [bits noc_tx${stream}_data 0 127] noc_tx${stream}_valid noc_tx${stream}_ready \
                     [bits noc_tx${stream}_data 128 255]]
    set x0 [expr {$stream == 0 ? $margin : $middle + $control_half}]
    set x1 [expr {$stream == 0 ? $middle - $control_half : $die_width - $margin}]
    set share [expr {[llength $pins] / 4}]
    for {set quarter 0} {$quarter < 4} {incr quarter} {
        set group [expr {4 * $stream + $quarter}]
        set names [lrange $pins [expr {$quarter * $share}] [expr {($quarter + 1) * $share - 1}]]
        set names [linsert $names [expr {[llength $names] / 2}] \
                       {*}[bits scan_in [expr {4 * $group}] [expr {4 * $group + 3}]] \
                       {*}[bits scan_out [expr {4 * $group}] [expr {4 * $group + 3}]]]
        set left  [expr {$x0 + $quarter * ($x1 - $x0) / 4.0}]
        set right [expr {$x0 + ($quarter + 1) * ($x1 - $x0) / 4.0}]
        dict for {chain places} $slice_pins {
            foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] x $places {
                if {$x >= $left && $x < $right} {
                    set at [expr {int(double($x - $left) / ($right - $left) * [llength $names])}]
                    set names [linsert $names $at $port]
                }
            }
        }
        place_north $names $left $right $die_height
    }
}

set unplaced [lmap bterm [$block getBTerms] {
    expr {[llength [$bterm getBPins]] || [$bterm getSigType] ne "SIGNAL" ? [continue] : [$bterm getName]}
}]
if {[llength $unplaced]} {
    error "macros: [llength $unplaced] ports have no pin, such as [lindex $unplaced 0]"
}
