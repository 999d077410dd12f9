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

# Hold is kept 10 ps over, because the top's flat timing reads hold inside a
# block a few ps worse than the block's own.
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN  = 10

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

export POST_DETAIL_ROUTE_TCL = $(CFEC_ROOT)/flow/cfec_lane/detail_route.tcl
