# =============================================================================
# global_place.tcl  Lane fences released, chains stitched, spares placed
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

# Spare cells
set spare_regions {
    framer  1 {^u_framer/ ^u_rx_fifo/(rd|wr|u_)}
    rxcheck 2 {^u_rx_check/}
    txfifo  1 {^u_tx_fifo/(rd|wr|u_)}
    txpath  3 {^u_tx_stage/ ^u_crc_gen/ ^u_tx_launch/}
    decode  1 {^u_rx_decode/}
}
source $::env(CFEC_ROOT)/flow/spare_cells.tcl
