# =============================================================================
# tracks.tcl  Macro signal pins against the routing track grid
# =============================================================================

# Track coordinates of a layer across its preferred direction (y of a
# horizontal layer, x of a vertical one), as the keys of a dict
proc cfec_tracks {layer} {
    set block [ord::get_db_block]
    set grid  [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        error "tracks: layer [$layer getName] has no track grid"
    }
    set coordinates [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
    set tracks [dict create]
    foreach coordinate $coordinates {
        dict set tracks $coordinate 1
    }
    return $tracks
}

# Signal and clock pin shapes of an instance as {pin layer x y ...}, each with the
# centre of the shape as placed
proc cfec_pin_shapes {inst} {
    set transform [$inst getTransform]
    set shapes {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
                    continue
                }
                set rect [$box getBox]
                $transform apply $rect
                lappend shapes [$mterm getName] $layer \
                    [expr {([$rect xMin] + [$rect xMax]) / 2}] [expr {([$rect yMin] + [$rect yMax]) / 2}]
            }
        }
    }
    return $shapes
}

# Smallest shift in database units, 0 to limit, along x or y, that puts the
# centre of every signal pin of the instance on a track of its layer. Only
# layers whose tracks cross that axis take part.
proc cfec_track_shift {inst axis limit} {
    set wanted {}
    foreach {pin layer x y} [cfec_pin_shapes $inst] {
        set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
        if {($axis eq "y") != $horizontal} {
            continue
        }
        set name [$layer getName]
        if {![info exists tracks($name)]} {
            set tracks($name) [cfec_tracks $layer]
        }
        dict set wanted $name [expr {$axis eq "y" ? $y : $x}] 1
    }
    for {set shift 0} {$shift <= $limit} {incr shift} {
        set fits 1
        dict for {name centres} $wanted {
            foreach centre [dict keys $centres] {
                if {![dict exists $tracks($name) [expr {$centre + $shift}]]} {
                    set fits 0
                    break
                }
            }
            if {!$fits} {
                break
            }
        }
        if {$fits} {
            return $shift
        }
    }
    error "tracks: no shift up to $limit puts the pins of [$inst getName] on their tracks along $axis"
}

# Signal pins of every block instance on and off the tracks of their layer,
# by master and layer, as {master layer on off ...}
proc cfec_macro_pins_on_track {} {
    set block  [ord::get_db_block]
    set counts [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        foreach {pin layer x y} [cfec_pin_shapes $inst] {
            set name [$layer getName]
            if {![info exists tracks($name)]} {
                set tracks($name) [cfec_tracks $layer]
            }
            set centre [expr {[$layer getDirection] eq "HORIZONTAL" ? $y : $x}]
            set key [list [$master getName] $name]
            if {![dict exists $counts $key]} {
                dict set counts $key {0 0}
            }
            lassign [dict get $counts $key] on off
            if {[dict exists $tracks($name) $centre]} {
                incr on
            } else {
                incr off
            }
            dict set counts $key [list $on $off]
        }
    }
    set result {}
    dict for {key count} $counts {
        lappend result {*}$key {*}$count
    }
    return $result
}
