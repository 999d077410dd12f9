# =============================================================================
# clock_tree_prepare.tcl  Lane clock buffers for the tree builder
# =============================================================================

# RVT clock buffers only
set_cts_config -buf_list $::env(CFEC_CLOCK_BUFFERS) -root_buf $::env(CFEC_CLOCK_ROOT_BUFFER)
