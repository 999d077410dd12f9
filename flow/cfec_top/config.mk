# =============================================================================
# config.mk  Top layout settings
# =============================================================================

export DESIGN_NAME     = cfec_top
export DESIGN_NICKNAME = cfec_top
export PLATFORM        = asap7

# -----------------------------------------------------------------------------
# Netlist, constraints and libraries
# -----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(CFEC_BUILD)/cfec_top/synth/cfec_top.v
export VERILOG_FILES       = $(SYNTH_NETLIST_FILES)
export SDC_FILE            = $(CFEC_ROOT)/constraints/cfec_top_flow.sdc
export CFEC_SDC            = $(SDC_FILE)

# The lanes enter as placed blocks, each corner's view written apart. The
# SRAM has a typical view only, which serves every corner.
export CFEC_LANE_VIEWS  = $(CFEC_BUILD)/cfec_lane/views
export CFEC_SRAM_MASTER = fakeram7_64x256
export CFEC_SRAM_LIB    = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(CFEC_LANE_VIEWS)/cfec_lane.lef

# RVT comes first, so that flops, taps and clock buffers are RVT.
export ASAP7_USE_VT   = RVT LVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(CFEC_SRAM_LIB) $(CFEC_LANE_VIEWS)/cfec_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(CFEC_SRAM_LIB) $(CFEC_LANE_VIEWS)/cfec_lane_fast.lib

override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHL* DLL*

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Eight lanes in a row on the south edge, 8 um apart, and above each its
# receive and replay buffers across a channel of 36 rows, within the
# specification's 10 um between partitions. Each lane and SRAM moves east
# or up by less than a track pitch from these figures, so that its pins
# stand on the tracks. Above the SRAMs lies the band of 123 rows for the
# east-west buses, whose fences are sized for their cells at the band
# density.
export CFEC_LANE_SPACING  = 8.0
export CFEC_CHANNEL       = 9.72
export CFEC_BAND          = 33.21
export CFEC_BAND_DENSITY  = 0.5

# North pins in M5 tracks between neighbours. A stream's stage is as wide as
# its run of pins, 75 um at three tracks. At two tracks (50 um) its skid
# buffer and the hold buffers on the NoC inputs filled the band's
# horizontal layers over the stage beyond what the global router allows.
export CFEC_STREAM_PIN_TRACKS  = 3
export CFEC_CONTROL_PIN_TRACKS = 10

export PRE_FLOORPLAN_TCL   = $(CFEC_ROOT)/flow/cfec_top/outline.tcl
export POST_FLOORPLAN_TCL  = $(CFEC_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(CFEC_ROOT)/flow/cfec_top/macros.tcl
export PDN_TCL             = $(CFEC_ROOT)/flow/cfec_top/pdn.tcl

export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PLACE_DENSITY         = 0.55

# The placer keeps every cell that it adds out of the fences, so it adds none:
# no port buffers, and no repair during global placement. Port buffers,
# design and setup repair follow once the fences are released.
export DONT_BUFFER_PORTS     = 1
export GPL_KEEP_OVERFLOW     = 0
export POST_RESIZE_TCL       = $(CFEC_ROOT)/flow/cfec_top/resize.tcl
export CFEC_SCAN_CHAINS      = core_clk {32 33 34 35 36 37} hclk 38
export POST_GLOBAL_PLACE_TCL = $(CFEC_ROOT)/flow/cfec_top/global_place.tcl

# Clock tree, routing and final stages
-include $(CFEC_ROOT)/flow/cfec_top/route.mk
