# =============================================================================
# cfec_lane_views.sdc  Lane constraints for its timing views
# =============================================================================

# The views are written from the routed lane in functional mode. The input
# drivers are left out, because the timing model would count a clock port's
# driving cell into every arc, and the top adds its own drivers.
set ::cfec_no_drivers 1
set ::clock_tree_built 1
source constraints/cfec_lane_func.sdc
set_propagated_clock [all_clocks]
