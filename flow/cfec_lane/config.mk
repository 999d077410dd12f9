# =============================================================================
# config.mk  Lane layout settings
# =============================================================================

export DESIGN_NAME     = cfec_lane
export DESIGN_NICKNAME = cfec_lane
export PLATFORM        = asap7

# -----------------------------------------------------------------------------
# Netlist, constraints and libraries
# -----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(CFEC_BUILD)/cfec_lane/synth/cfec_lane.v
export VERILOG_FILES       = $(SYNTH_NETLIST_FILES)
export SDC_FILE            = $(CFEC_ROOT)/constraints/cfec_lane_flow.sdc
export CFEC_SDC            = $(SDC_FILE)

# RVT comes first, so that flops, taps and clock buffers are RVT.
export ASAP7_USE_VT   = RVT LVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# The platform's list is replaced whole: scan flops and clock gates may be
# resized, and flops without a scan twin are barred.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHL* DLL*

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The outline holds the routed cells at 72%. Routed cell area is taken as
# 1.12 times the scan netlist's. The first routed run (L2) came to 1.125.
export CFEC_UTILIZATION   = 0.72
export CFEC_ROUTED_GROWTH = 1.12
export CFEC_ASPECT_RATIO  = 2.5

export PRE_FLOORPLAN_TCL  = $(CFEC_ROOT)/flow/cfec_lane/outline.tcl
export POST_FLOORPLAN_TCL = $(CFEC_ROOT)/flow/cfec_lane/floorplan.tcl
export PDN_TCL            = $(CFEC_ROOT)/flow/cfec_lane/pdn.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PLACE_DENSITY         = 0.70
export CFEC_SCAN_CHAINS      = rx_fclk 0 tx_clk 1 core_clk {2 3}
export POST_GLOBAL_PLACE_TCL = $(CFEC_ROOT)/flow/cfec_lane/global_place.tcl

# No launch flop ends a chain. One that ended chain 1 drove the far
# scan_out[1] buffer beside its tx_data pin, which cost the window 7 ps at
# placement.
export CFEC_SCAN_TAIL_EXCLUDE = u_tx_launch/tx_data*

# -----------------------------------------------------------------------------
# Clock tree and timing repair
# -----------------------------------------------------------------------------

# Clock wires are estimated at M5's resistance, on which the trees mostly
# run, instead of the platform's mean, which is nearly three times as high.
export LAYER_PARASITICS_FILE = $(CFEC_ROOT)/flow/cfec_lane/parasitics.tcl

# Port budgets follow the built tree, so timing is repaired in the hook after
# the constraints are read again. The forwarded clock is matched there with
# buffers of the launch flops' fast Vt.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(CFEC_ROOT)/flow/cfec_lane/clock_tree.tcl
export CFEC_FORWARD_BUFFER    = BUFx2_ASAP7_75t_SL

# Clock buffers are RVT at every level of the tree, as the specification's
# threshold plan has them. Left to choose, the tree builder took LVT and
# SLVT cells. The list is set in the hook before the tree, because the tree's
# own options come whole from the make call.
export PRE_CTS_TCL            = $(CFEC_ROOT)/flow/cfec_lane/clock_tree_prepare.tcl
export CFEC_CLOCK_BUFFERS     = BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R \
                                BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R
export CFEC_CLOCK_ROOT_BUFFER = BUFx24_ASAP7_75t_R

# The receive tree is built by hand after the tree builder: the capture
# bank hangs on two buffers off a root beside the rx_fclk pin, and the FIFO
# entries' clock gates on that root, so that the bank is clocked as early
# as the port skew allows (specification, section 10.2).
export CFEC_RECEIVE_ROOT_BUFFER = BUFx24_ASAP7_75t_R
export CFEC_CAPTURE_BUFFER      = BUFx12f_ASAP7_75t_R
export CFEC_CAPTURE_BRANCHES    = 2
export CFEC_ENTRY_GATE_SIZE     = ICGx5
export CFEC_ENTRY_GATE_Y        = 3.5
export CFEC_ENTRY_LEAF_BUFFER   = BUFx12f_ASAP7_75t_R

# Hold margins are derived in the specification (section 13.7): each stage's
# estimate error, the difference from sign-off's extraction and what flat
# timing at the top reads inside the lane. Hold repair may take the kit's
# delay cells, which the platform bars with the weak cells.
# CFEC_HOLD_REPAIR_ARGS holds the repair's own options, which the router's
# make include sets, so that no end that meets its margin is padded.
export SETUP_SLACK_MARGIN     = 5
export HOLD_SLACK_MARGIN      = 12
export CFEC_GRT_HOLD_MARGIN   = 13
export CFEC_HOLD_REPAIR_ARGS ?=
export CFEC_HOLD_CELLS        = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R \
                                HB4xp67_ASAP7_75t_R

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(CFEC_ROOT)/flow/cfec_lane/global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(CFEC_ROOT)/flow/cfec_lane/detail_route.tcl
