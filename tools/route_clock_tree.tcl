# =============================================================================
# route_clock_tree.tcl  Router's tree retune ahead of the top's hook
# =============================================================================

# The router's tree builder left the top's registers 36 ps apart at the slow
# corner on the first placement, and its retune brought them to 28 ps. The
# retune runs before the SRAMs are hung on the tree.
repair_clock_tree -max_skew $::env(CFEC_MAX_SKEW) -no_timing

# No crosstalk cures on nets into or over the blocks (see route_global.tcl)
set_signoff_parts -noise_cures 0

source $::env(CFEC_ROOT)/flow/cfec_top/clock_tree.tcl
