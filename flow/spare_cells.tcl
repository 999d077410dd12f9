# =============================================================================
# spare_cells.tcl  Spare cell clusters for metal-only changes
# =============================================================================

# The hook that sources this sets spare_regions, a list of {tag clusters
# patterns} whose regular expressions select a region's cells by name.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Mix of one cluster
# -----------------------------------------------------------------------------

set spare_mix {
    INVx1_ASAP7_75t_R     4
    AND2x2_ASAP7_75t_R    1
    AND3x1_ASAP7_75t_R    1
    AND4x1_ASAP7_75t_R    1
    AND5x1_ASAP7_75t_R    2
    OR2x2_ASAP7_75t_R     1
    OR3x1_ASAP7_75t_R     1
    OR4x1_ASAP7_75t_R     1
    OR5x1_ASAP7_75t_R     1
    NAND2x1_ASAP7_75t_R   1
    NOR2x1_ASAP7_75t_R    1
    XOR2x2_ASAP7_75t_R    1
    XNOR2x2_ASAP7_75t_R   1
    FAx1_ASAP7_75t_R      2
    AO21x1_ASAP7_75t_R    1
    AO221x1_ASAP7_75t_R   1
    AO332x1_ASAP7_75t_R   1
    OA211x2_ASAP7_75t_R   1
    AOI21x1_ASAP7_75t_R   1
    DFFHQNx1_ASAP7_75t_R  1
    HB2xp67_ASAP7_75t_R   1
}
set spare_tie        TIELOx1_ASAP7_75t_R
set spare_tie_fanout 8

# -----------------------------------------------------------------------------
# Procedures
# -----------------------------------------------------------------------------

# Centres of a region's clusters: the cells are split into equal shares
# along the longer side of their spread, and each centre then settles on the
# median of the cells nearest to it.
proc spare_centres {points count} {
    set xs [lsort -real [lmap point $points {lindex $point 0}]]
    set ys [lsort -real [lmap point $points {lindex $point 1}]]
    set n  [llength $points]
    set low  [expr {$n / 20}]
    set high [expr {$n - 1 - $n / 20}]
    set axis [expr {[lindex $xs $high] - [lindex $xs $low] >= [lindex $ys $high] - [lindex $ys $low] ? 0 : 1}]
    set sorted [lsort -real -index $axis $points]

    set centres {}
    for {set i 0} {$i < $count} {incr i} {
        set share [lrange $sorted [expr {$i * $n / $count}] [expr {($i + 1) * $n / $count - 1}]]
        lappend centres [spare_median $share]
    }
    for {set round 0} {$round < 10} {incr round} {
        set shares {}
        foreach point $points {
            lassign $point x y
            set nearest 0
            set best Inf
            for {set i 0} {$i < $count} {incr i} {
                lassign [lindex $centres $i] cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$distance < $best} {
                    set best $distance
                    set nearest $i
                }
            }
            dict lappend shares $nearest $point
        }
        for {set i 0} {$i < $count} {incr i} {
            if {[dict exists $shares $i]} {
                lset centres $i [spare_median [dict get $shares $i]]
            }
        }
    }
    return $centres
}

proc spare_median {points} {
    set middle [expr {[llength $points] / 2}]
    return [list [lindex [lsort -real [lmap point $points {lindex $point 0}]] $middle] \
                 [lindex [lsort -real [lmap point $points {lindex $point 1}]] $middle]]
}

# Occupied spans of each row, in sites: fixed cells, blockages and the
# halos of blocks. Cells of global placement still move, so they are free.
proc spare_rows {block} {
    set obstacles {}
    foreach inst [$block getInsts] {
        if {![$inst isFixed]} {
            continue
        }
        lappend obstacles [$inst getBBox]
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            set box [$inst getBBox]
            lappend obstacles [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                                    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
        }
    }
    foreach blockage [$block getBlockages] {
        lappend obstacles [$blockage getBBox]
    }

    # Rows by their lower edge, so that each obstacle visits only its own
    set rows {}
    set by_y {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend by_y [$box yMin] [llength $rows]
        lappend rows [dict create row $row x [$box xMin] y [$box yMin] height [expr {[$box yMax] - [$box yMin]}] \
                          site [[$row getSite] getWidth] sites [$row getSiteCount] used {}]
    }
    set height [dict get [lindex $rows 0] height]
    set base   [tcl::mathfunc::min {*}[dict keys $by_y]]

    foreach obstacle $obstacles {
        if {[llength $obstacle] == 1} {
            set obstacle [list [$obstacle xMin] [$obstacle yMin] [$obstacle xMax] [$obstacle yMax]]
        }
        lassign $obstacle x0 y0 x1 y1
        set first [expr {int(floor(double($y0 - $base) / $height))}]
        set last  [expr {int(ceil(double($y1 - $base) / $height)) - 1}]
        for {set k $first} {$k <= $last} {incr k} {
            set y [expr {$base + $k * $height}]
            if {![dict exists $by_y $y]} {
                continue
            }
            foreach index [dict get $by_y $y] {
                set row [lindex $rows $index]
                set left [dict get $row x]
                set site [dict get $row site]
                if {$x1 <= $left || $x0 >= $left + [dict get $row sites] * $site} {
                    continue
                }
                dict lappend row used [list [expr {int(floor(double($x0 - $left) / $site))}] \
                                            [expr {int(ceil(double($x1 - $left) / $site))}]]
                lset rows $index $row
            }
        }
    }
    return $rows
}

# Free position nearest to (x, y) for a cell of width sites, as
# {row index, first site, distance}
proc spare_slot {rows x y width} {
    set best {}
    set best_distance Inf
    set index 0
    foreach row $rows {
        set dy [expr {abs([dict get $row y] + [dict get $row height] / 2 - $y)}]
        if {$dy >= $best_distance} {
            incr index
            continue
        }
        set site [dict get $row site]
        set want [expr {int(round(double($x - [dict get $row x]) / $site)) - $width / 2}]
        set free [list 0 [dict get $row sites]]
        foreach span [lsort -integer -index 0 [dict get $row used]] {
            lassign $span start end
            set next {}
            foreach {a b} $free {
                if {$end <= $a || $start >= $b} {
                    lappend next $a $b
                } else {
                    if {$start > $a} { lappend next $a $start }
                    if {$end < $b}   { lappend next $end $b }
                }
            }
            set free $next
        }
        foreach {a b} $free {
            if {$b - $a < $width} {
                continue
            }
            set first [expr {min(max($want, $a), $b - $width)}]
            set distance [expr {abs(($first - $want) * $site) + $dy}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $index $first $distance]
            }
        }
        incr index
    }
    return $best
}

# Places a cell at the free position nearest to (x, y) and marks it used
proc spare_place {rows_var inst x y} {
    upvar $rows_var rows
    set master [$inst getMaster]
    set row  [lindex $rows 0]
    set width [expr {[$master getWidth] / [dict get $row site]}]
    set slot [spare_slot $rows $x $y $width]
    if {![llength $slot]} {
        error "spare_cells: no free row near ($x, $y) for [$inst getName]"
    }
    lassign $slot index first
    set row [lindex $rows $index]
    $inst setOrient [[dict get $row row] getOrient]
    $inst setLocation [expr {[dict get $row x] + $first * [dict get $row site]}] [dict get $row y]
    $inst setPlacementStatus FIRM
    dict lappend row used [list $first [expr {$first + $width}]]
    lset rows $index $row
}

# -----------------------------------------------------------------------------
# Clusters
# -----------------------------------------------------------------------------

set spare_masters {}
foreach {name count} $spare_mix {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "spare_cells: no master $name"
    }
    dict set spare_masters $name $master
}
set tie_master [$db findMaster $spare_tie]

# Widest cells first, so that the narrow ones fill the gaps nearest the centre
set spare_order {}
foreach {name count} $spare_mix {
    for {set i 0} {$i < $count} {incr i} {
        lappend spare_order [list $name [[dict get $spare_masters $name] getWidth]]
    }
}
set spare_order [lmap entry [lsort -integer -decreasing -index 1 $spare_order] {lindex $entry 0}]

set spare_free_rows [spare_rows $block]
set cells_before [llength [$block getInsts]]
set spare_count 0
set tie_count   0

foreach {tag count patterns} $spare_regions {
    set points {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        set name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[regexp $pattern $name]} {
                lassign [$inst getLocation] x y
                lappend points [list $x $y]
                break
            }
        }
    }
    if {[llength $points] < $count} {
        error "spare_cells: region $tag holds [llength $points] cells"
    }

    set cluster 0
    foreach centre [spare_centres $points $count] {
        lassign $centre cx cy
        set stem spare_${tag}_c${cluster}
        set members {}
        set index 0
        foreach name $spare_order {
            set inst [odb::dbInst_create $block [dict get $spare_masters $name] ${stem}_$index]
            spare_place spare_free_rows $inst $cx $cy
            lappend members $inst
            incr index
        }

        # Ties, each for the nearest spares in row order
        set members [lsort -command {apply {{a b} {
            lassign [$a getLocation] ax ay
            lassign [$b getLocation] bx by
            expr {$ay != $by ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : ($ax > $bx ? 1 : 0))}
        }}} $members]
        set tie_index 0
        for {set first 0} {$first < [llength $members]} {incr first $spare_tie_fanout} {
            set share [lrange $members $first [expr {$first + $spare_tie_fanout - 1}]]
            set sum_x 0
            set sum_y 0
            foreach inst $share {
                lassign [$inst getLocation] x y
                incr sum_x $x
                incr sum_y $y
            }
            set tie [odb::dbInst_create $block $tie_master ${stem}_tie$tie_index]
            spare_place spare_free_rows $tie [expr {$sum_x / [llength $share]}] [expr {$sum_y / [llength $share]}]
            # The net takes a name of its own, because a netlist reader refuses
            # a net and an instance of one name.
            set net [odb::dbNet_create $block ${stem}_low$tie_index]
            [$tie findITerm L] connect $net
            foreach inst $share {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $net
                    }
                }
            }
            foreach inst [concat $share [list $tie]] {
                $inst setDoNotTouch 1
            }
            $net setDoNotTouch 1
            incr tie_index
            incr tie_count
        }
        incr spare_count [llength $members]
        incr cluster
    }
}

global_connect
puts "Spare cells: $spare_count in [expr {$spare_count / [llength $spare_order]}] clusters,\
      $tie_count tie cells, against $cells_before cells placed before"
