# =============================================================================
# cell_census.tcl  Instances by master, with core and die area
# =============================================================================

# CFEC_DB names the database. One line is printed per master:
# "cell MASTER TYPE COUNT AREA", with the LEF class as TYPE and the area of
# all its instances in um^2. The core is the rows' area that the floorplan
# gave the block.

read_db $::env(CFEC_DB)

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc box_area {box micron} {
    expr {([$box xMax] - [$box xMin]) / $micron * ([$box yMax] - [$box yMin]) / $micron}
}

puts "figure design [$block getName]"
puts [format "figure core_area %.4f" [box_area [$block getCoreArea] $micron]]
puts [format "figure die_area %.4f" [box_area [$block getDieArea] $micron]]

set counts {}
foreach inst [$block getInsts] {
    dict incr counts [[$inst getMaster] getName]
}
foreach name [lsort [dict keys $counts]] {
    set master [[$block getDataBase] findMaster $name]
    set area [expr {[$master getWidth] / $micron * [$master getHeight] / $micron}]
    set count [dict get $counts $name]
    puts [format "cell %s %s %d %.4f" $name [$master getType] $count [expr {$count * $area}]]
}

puts "figure done 1"
