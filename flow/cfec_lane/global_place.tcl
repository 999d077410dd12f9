# =============================================================================
# global_place.tcl  Lane fences released, scan chains stitched
# =============================================================================

# The fences hold the banks and the decoder row through global placement
# only. The placer closes a region to every other cell, so the buffers that
# repair and the clock tree add later inside one would be pushed out of it.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

source $::env(CFEC_ROOT)/flow/scan_stitch.tcl
