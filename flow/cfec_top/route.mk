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

# Hold repair aims at the slack that the next stage's estimate may lose.
# On release 1.1's route, hold at FF on sign-off's extraction stood within
# 6.8 ps below the global route's estimate for 99% of the ends under 40 ps
# (4.7 ps on the router's own extraction), so that stage keeps 9 ps. The
# tree stage keeps none, because global route repairs what its estimate
# misses. CFEC_HOLD_REPAIR_ARGS holds the repair's own options, which the
# router's make include sets.
export CFEC_HOLD_MARGIN       = 0
export CFEC_GRT_HOLD_MARGIN   = 9
export CFEC_HOLD_REPAIR_ARGS ?=

# The kit's delay cells give 2.4 times a BUFx2's hold delay at FF for 1.4
# times its area, though the platform bars them with the weak cells.
export CFEC_HOLD_CELLS        = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R \
                                HB4xp67_ASAP7_75t_R

# Scan chains are stitched again in the order of the built tree, so that a
# shift path's two flops share a leaf
export CFEC_SCAN_ORDER        = clock_tree

# Clock buffers are RVT at every level of the tree, as the specification's
# threshold plan has them. Left to choose, the tree builder took LVT and
# SLVT cells.
export CFEC_CLOCK_BUFFERS     = BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R \
                                BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R
export CFEC_CLOCK_ROOT_BUFFER = BUFx24_ASAP7_75t_R

# Each SRAM clock pin and each clock gate of the NoC skid buffers is driven
# by a buffer of its own, fed a level further up the tree at a time, and
# moved beside that level's driver, while that lowers the hold that repair
# would add around it, and while setup at its data pins and the gate's
# enable stays above the floor (ps). The floor is kept at 20 ps, because a
# skid entry's input paths lost about that much from the tree's estimate to
# the routed top's flat timing. SRAM buffers start from the nearest
# ungated leaf that switches at most the window (ps) before the registers'
# mean. A buffer that has climbed drives the whole wire from its driver to
# its clock pin, so it is a strong one.
export CFEC_EARLY_CLOCK_BUFFER = BUFx12f_ASAP7_75t_R
export CFEC_EARLY_SETUP_FLOOR  = 20
export CFEC_SRAM_LEAF_WINDOW   = 80

# An SRAM's clock climbs no earlier than this (ps) before the top registers'
# latest arrival, which keeps the block's core_clk skew under the
# specification's 120 ps with room for what routing changes
export CFEC_SRAM_EARLY_LIMIT   = 95

# A skid entry's clock climbs no earlier than this (ps) before the top
# registers' mean, inside sign-off's 33.8 ps port skew with room for what
# routing changes
export CFEC_PORT_SKEW_AIM      = 22

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# The clock trunks run on M6 and M7, as the specification's clocking plan
# has them.
export PRE_GLOBAL_ROUTE_TCL  = $(CFEC_ROOT)/flow/cfec_top/route_global.tcl
export POST_GLOBAL_ROUTE_TCL = $(CFEC_ROOT)/flow/cfec_top/route_global_report.tcl
export CFEC_TRUNK_LAYERS     = M6-M7
export CFEC_TRUNK_SPAN       = 40

# Share of M6 that global routing keeps back for the detailed router, where
# the other layers keep a quarter
export CFEC_M6_ADJUSTMENT    = 0.10

# -----------------------------------------------------------------------------
# Final database
# -----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL  = $(CFEC_ROOT)/flow/cfec_top/final_prepare.tcl
export POST_FINAL_REPORT_TCL = $(CFEC_ROOT)/flow/cfec_top/final_report.tcl
export ADDITIONAL_GDS        = $(CFEC_LANE_VIEWS)/cfec_lane.gds
