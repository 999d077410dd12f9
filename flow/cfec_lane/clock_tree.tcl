# =============================================================================
# clock_tree.tcl  Lane constraints after the tree, forwarded clock, repair
# =============================================================================

# Receive tree by hand
source $::env(CFEC_ROOT)/flow/cfec_lane/receive_clock.tcl
build_receive_clock

# Port budgets count from the built tree's mean arrival, so the constraints
# are read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(CFEC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Tree as built, before the hand edits
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# Scan chains again, in the order of the tree. Stitched by placement alone,
# most neighbours in a chain hang on leaves that split near the root, and
# their shift paths took about 1,200 hold buffers.
set ::scan_order clock_tree
source $::env(CFEC_ROOT)/flow/scan_stitch.tcl
estimate_parasitics -placement

# Forwarded clock
source $::env(CFEC_ROOT)/flow/cfec_lane/forward_clock.tcl
split_at_pin
estimate_parasitics -placement
match_forward_clock $::env(CFEC_FORWARD_BUFFER)
freeze_forward_window

# Repair takes out buffers that only cost area, those at the ports among
# them, which the lane's ports need. The buffer that is a port's only load
# or driver is kept.
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
        continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}

# Repair
if {[llength $::env(CFEC_HOLD_CELLS)]} {
    unset_dont_use [get_lib_cells $::env(CFEC_HOLD_CELLS)]
}
repair_timing_helper {*}$::env(CFEC_HOLD_REPAIR_ARGS)
detailed_placement
estimate_parasitics -placement

report_forward_window
