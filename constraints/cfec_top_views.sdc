# =============================================================================
# cfec_top_views.sdc  Top constraints for its timing views
# =============================================================================

# The views are written from the routed top in functional mode. The input
# drivers are left out, because the timing model would count a clock port's
# driving cell into every arc, and the integration adds its own drivers.
# The functional constraints source the drivers unconditionally, so the
# command does nothing while they are read.
set ::clock_tree_built 1
rename set_driving_cell cfec_set_driving_cell
proc set_driving_cell {args} {}
source constraints/cfec_top_func.sdc
rename set_driving_cell {}
rename cfec_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
