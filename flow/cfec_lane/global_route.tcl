# =============================================================================
# global_route.tcl  Lane repair margins at global route
# =============================================================================

set ::env(HOLD_SLACK_MARGIN) $::env(CFEC_GRT_HOLD_MARGIN)

# The stage reads the platform's don't-use list again just before its
# repair, so the delay cells are freed inside the call.
if {[info procs ::cfec_stage_repair_timing] eq ""} {
    rename ::repair_timing_helper ::cfec_stage_repair_timing
    proc ::repair_timing_helper {args} {
        if {[llength $::env(CFEC_HOLD_CELLS)]} {
            unset_dont_use [get_lib_cells $::env(CFEC_HOLD_CELLS)]
        }
        ::cfec_stage_repair_timing {*}$::env(CFEC_HOLD_REPAIR_ARGS) {*}$args
    }
}
