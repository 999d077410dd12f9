# =============================================================================
# route.mk  Top clock tree, routing and final settings
# =============================================================================

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Port budgets follow the built tree, so timing is repaired in the hook after
# the constraints are read again. The margins are set there too, because the
# flow's own margin variables also steer the floorplan's repair.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(CFEC_ROOT)/flow/cfec_top/clock_tree_prepare.tcl
export POST_CTS_TCL           = $(CFEC_ROOT)/flow/cfec_top/clock_tree.tcl
export CFEC_SETUP_MARGIN      = 5
export CFEC_HOLD_MARGIN       = 10

# Clock buffers are RVT at every level of the tree, as the specification's
# threshold plan has them. Left to choose, the tree builder took LVT and
# SLVT cells.
export CFEC_CLOCK_BUFFERS     = BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R \
                                BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R
export CFEC_CLOCK_ROOT_BUFFER = BUFx24_ASAP7_75t_R

# Each SRAM clock pin is driven by a buffer of its own from the register tree,
# fed one level above its leaf where that level switches less than the step
# (ps) earlier.
export CFEC_SRAM_CLOCK_BUFFER = BUFx6f_ASAP7_75t_R
export CFEC_SRAM_CLOCK_STEP   = 40
export CFEC_SRAM_CLOCK_LEAD   = 10

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# The clock trunks run on M6 and M7, as the specification's clocking plan
# has them.
export PRE_GLOBAL_ROUTE_TCL = $(CFEC_ROOT)/flow/cfec_top/route_global.tcl
export CFEC_TRUNK_LAYERS    = M6-M7
export CFEC_TRUNK_SPAN      = 40

# -----------------------------------------------------------------------------
# Final database
# -----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL  = $(CFEC_ROOT)/flow/cfec_top/final_prepare.tcl
export POST_FINAL_REPORT_TCL = $(CFEC_ROOT)/flow/cfec_top/final_report.tcl
export ADDITIONAL_GDS        = $(CFEC_LANE_VIEWS)/cfec_lane.gds
