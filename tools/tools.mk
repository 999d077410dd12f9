# =============================================================================
# tools.mk  Synthesis, layout and equivalence rules
# =============================================================================

GATESYN   ?= gatesyn
LAYPNR    ?= /usr/local/bin/laypnr
EQCHECK   ?= eqcheck
export FLOW_HOME ?= /opt/orfs/flow
THREADS   ?= 8
BUILD     ?= build

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
SRAM_LIB     = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

LANE_SYNTH   = $(BUILD)/cfec_lane/synth
LANE_VIEWS   = $(BUILD)/cfec_lane/views
LANE_RESULTS = $(BUILD)/cfec_lane/layout/results/asap7/cfec_lane/base
LANE_LOGS    = $(BUILD)/cfec_lane/layout/logs/asap7/cfec_lane/base
LANE_REPORTS = $(BUILD)/cfec_lane/layout/reports/asap7/cfec_lane/base
TOP_SYNTH    = $(BUILD)/cfec_top/synth
TOP_RESULTS  = $(BUILD)/cfec_top/layout/results/asap7/cfec_top/base
TOP_LOGS     = $(BUILD)/cfec_top/layout/logs/asap7/cfec_top/base
TOP_REPORTS  = $(BUILD)/cfec_top/layout/reports/asap7/cfec_top/base

LANE_SOURCES = rtl/cfec_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/lane/*.sv))
TOP_SOURCES  = $(LANE_SOURCES) $(sort $(wildcard rtl/top/*.sv))

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

$(LANE_SYNTH)/cfec_lane.v: $(STAMPS)/synth-lane
	mkdir -p $(LANE_SYNTH)
	$(GATESYN) tools/synth.tcl -top cfec_lane -sdc constraints/cfec_lane_func.sdc \
	    -out $(LANE_SYNTH) -threads $(THREADS) $(LANE_SOURCES) \
	    > $(LANE_SYNTH)/synth.log 2>&1 || { tail -30 $(LANE_SYNTH)/synth.log; exit 1; }
	test -s $@

# The top reads the lane as a block with the timing of its placed view.
$(TOP_SYNTH)/cfec_top.v: $(STAMPS)/synth-top \
                         $(LANE_VIEWS)/cfec_lane_slow.lib
	mkdir -p $(TOP_SYNTH)
	$(GATESYN) tools/synth.tcl -top cfec_top -sdc constraints/cfec_top_func.sdc \
	    -out $(TOP_SYNTH) -threads $(THREADS) -blackbox cfec_lane \
	    -macro_lib $(SRAM_LIB) -macro_lib $(LANE_VIEWS)/cfec_lane_slow.lib $(TOP_SOURCES) \
	    > $(TOP_SYNTH)/synth.log 2>&1 || { tail -30 $(TOP_SYNTH)/synth.log; exit 1; }
	test -s $@

.PHONY: synth-lane synth-top
synth-lane: $(LANE_SYNTH)/cfec_lane.v
synth-top:  $(TOP_SYNTH)/cfec_top.v

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# The stock flow runs on the router's own binary. Its make is called from the
# project root, where the constraints and hook scripts find each other.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
       CFEC_ROOT=$(CURDIR) CFEC_BUILD=$(abspath $(BUILD))

LANE_ORFS    = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/cfec_lane/config.mk \
               WORK_HOME=$(abspath $(BUILD))/cfec_lane/layout
TOP_ORFS     = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/cfec_top/config.mk \
               WORK_HOME=$(abspath $(BUILD))/cfec_top/layout

# The netlist copy of the first call keeps its date, so the second call is
# told not to remake it, or every stage would run again.
define orfs_place
	$(1) synth
	$(1) -o $(abspath $(2))/1_2_yosys.v -o $(abspath $(2))/1_2_yosys.sdc place
endef

$(LANE_RESULTS)/3_place.odb: $(LANE_SYNTH)/cfec_lane.v $(STAMPS)/layout-lane
	$(call orfs_place,$(LANE_ORFS),$(LANE_RESULTS))

$(TOP_RESULTS)/3_place.odb: $(TOP_SYNTH)/cfec_top.v $(STAMPS)/layout-top $(LANE_VIEWS)/cfec_lane.lef \
                            $(LANE_VIEWS)/cfec_lane_slow.lib $(LANE_VIEWS)/cfec_lane_fast.lib
	$(call orfs_place,$(TOP_ORFS),$(TOP_RESULTS))

.PHONY: place-lane place-top
place-lane: $(LANE_RESULTS)/3_place.odb
place-top:  $(TOP_RESULTS)/3_place.odb

# -----------------------------------------------------------------------------
# Lane clock tree, routing and final database
# -----------------------------------------------------------------------------

# The tree builder spends skew on data paths unless a limit bounds it, so the
# lane's trees are held to the launch bank's 15 ps. Each stage restarts from
# the database of the one before.
LANE_STAGES = $(LANE_ORFS) CTS_ARGS="-sink_clustering_enable -repair_clock_nets -max_skew 15" \
              -o $(abspath $(LANE_RESULTS))/1_2_yosys.v -o $(abspath $(LANE_RESULTS))/1_2_yosys.sdc

$(LANE_RESULTS)/4_cts.odb: $(LANE_RESULTS)/3_place.odb
	$(LANE_STAGES) cts

$(LANE_RESULTS)/5_1_grt.odb: $(LANE_RESULTS)/4_cts.odb
	$(LANE_STAGES) grt

$(LANE_RESULTS)/5_route.odb: $(LANE_RESULTS)/5_1_grt.odb
	$(LANE_STAGES) route

$(LANE_RESULTS)/6_final.odb: $(LANE_RESULTS)/5_route.odb
	$(LANE_STAGES) finish
	test -s $(LANE_RESULTS)/6_final.gds

$(LANE_RESULTS)/6_final.def $(LANE_RESULTS)/6_final.gds $(LANE_RESULTS)/6_final.v \
$(LANE_RESULTS)/6_final.spef: $(LANE_RESULTS)/6_final.odb

.PHONY: cts-lane grt-lane route-lane final-lane
cts-lane:   $(LANE_RESULTS)/4_cts.odb
grt-lane:   $(LANE_RESULTS)/5_1_grt.odb
route-lane: $(LANE_RESULTS)/5_route.odb
final-lane: $(LANE_RESULTS)/6_final.odb

# The forwarded clock's ECO stands between routing and the final stage
include tools/lane_eco.mk

# Timing of the routed lane by mode and corner, one corner in each session
$(BUILD)/cfec_lane/final_%.txt: $(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.spef \
                                flow/cfec_lane/report_layout.tcl
	CFEC_ROOT=$(CURDIR) CFEC_DB=$(abspath $(LANE_RESULTS))/6_final.odb \
	    CFEC_SPEF=$(abspath $(LANE_RESULTS))/6_final.spef CFEC_CORNER=$(lastword $(subst _, ,$*)) \
	    CFEC_SDC=constraints/cfec_lane_$(firstword $(subst _, ,$*)).sdc \
	    $(LAYPNR) -exit flow/cfec_lane/report_layout.tcl > $@.log 2>&1 || { tail -30 $@.log; exit 1; }
	grep -v '^read \|^wrote \|generated-by' $@.log > $@

.PHONY: report-final-lane check-route-lane
report-final-lane: $(addprefix $(BUILD)/cfec_lane/final_,func_slow.txt func_fast.txt shift_slow.txt shift_fast.txt)

check-route-lane: $(LANE_RESULTS)/6_final.def
	$(PYTHON) scripts/check_floorplan.py --def $< --config flow/cfec_lane/config.mk \
	    --utilization 70 73 $(addprefix --lef ,$(CELL_LEFS))

# DEF of each placed level, for the early constraint checks
$(BUILD)/cfec_lane/placed.def: $(LANE_RESULTS)/3_place.odb
	CFEC_DB=$(abspath $<) CFEC_DEF=$(abspath $@) $(LAYPNR) -exit flow/write_def.tcl > $@.log 2>&1 \
	    || { tail -30 $@.log; exit 1; }

$(BUILD)/cfec_top/placed.def: $(TOP_RESULTS)/3_place.odb
	CFEC_DB=$(abspath $<) CFEC_DEF=$(abspath $@) $(LAYPNR) -exit flow/write_def.tcl > $@.log 2>&1 \
	    || { tail -30 $@.log; exit 1; }

# -----------------------------------------------------------------------------
# Lane views for the top
# -----------------------------------------------------------------------------

# Every view is written from the routed lane. Each corner's Liberty is
# written in a session of its own, because a session with several corners
# loaded gives the fast view the slow clock-to-output.
LANE_FINAL = $(LANE_RESULTS)/6_final

$(LANE_VIEWS)/cfec_lane_%.lib: $(LANE_FINAL).odb $(LANE_FINAL).spef flow/cfec_lane/views.tcl \
                               constraints/cfec_lane_views.sdc
	mkdir -p $(LANE_VIEWS)
	CFEC_DB=$(abspath $(LANE_FINAL)).odb CFEC_SPEF=$(abspath $(LANE_FINAL)).spef CFEC_CORNER=$* \
	    CFEC_VIEWS=$(abspath $(LANE_VIEWS)) \
	    $(LAYPNR) -exit flow/cfec_lane/views.tcl > $(LANE_VIEWS)/$*.log 2>&1 \
	    || { tail -30 $(LANE_VIEWS)/$*.log; exit 1; }
	test -s $@

$(LANE_VIEWS)/cfec_lane.lef: $(LANE_VIEWS)/cfec_lane_slow.lib

# Constraints of both modes bound to the routed netlist
$(LANE_VIEWS)/cfec_lane_%.sdc: $(LANE_FINAL).odb $(LANE_FINAL).spef flow/cfec_lane/handoff.tcl \
                               constraints/cfec_lane_%.sdc
	mkdir -p $(LANE_VIEWS)
	CFEC_DB=$(abspath $(LANE_FINAL)).odb CFEC_SPEF=$(abspath $(LANE_FINAL)).spef CFEC_MODE=$* \
	    CFEC_OUT=$(abspath $@) \
	    $(LAYPNR) -exit flow/cfec_lane/handoff.tcl > $(LANE_VIEWS)/$*_sdc.log 2>&1 \
	    || { tail -30 $(LANE_VIEWS)/$*_sdc.log; exit 1; }
	test -s $@

$(LANE_VIEWS)/cfec_lane.v: $(LANE_FINAL).v
	mkdir -p $(LANE_VIEWS)
	cp $< $@

$(LANE_VIEWS)/cfec_lane.spef: $(LANE_FINAL).spef
	mkdir -p $(LANE_VIEWS)
	cp $< $@

$(LANE_VIEWS)/cfec_lane.gds: $(LANE_FINAL).gds
	mkdir -p $(LANE_VIEWS)
	cp $< $@

LANE_HANDOFF = $(addprefix $(LANE_VIEWS)/cfec_lane,.lef _slow.lib _typical.lib _fast.lib .v .spef .gds \
                                                   _func.sdc _shift.sdc)

.PHONY: lane-views lane-handoff
lane-views:   $(LANE_VIEWS)/cfec_lane.lef $(LANE_VIEWS)/cfec_lane_slow.lib \
              $(LANE_VIEWS)/cfec_lane_typical.lib $(LANE_VIEWS)/cfec_lane_fast.lib
lane-handoff: $(LANE_HANDOFF)

# -----------------------------------------------------------------------------
# Equivalence of the synthesized lane with its RTL
# -----------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real folder with its inputs one level below. The shell
# resolves that folder, because make would resolve it before the recipe has
# made it. Clock gates
# follow scan_en, which is held low as in functional mode.
LANE_EQ   = $(BUILD)/cfec_lane/equivalence
SS_LIBS   = $(foreach vt,RVT LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
              $(foreach group,SIMPLE AO OA,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
              $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz)
comma := ,

$(LANE_EQ)/passed: $(LANE_SYNTH)/cfec_lane.v
	rm -rf $(LANE_EQ)
	mkdir -p $(LANE_EQ)/inputs
	$(GATESYN) ref --top cfec_lane $(addprefix --lib ,$(SS_LIBS)) -o $(LANE_EQ)/inputs/reference.v \
	    --findings $(LANE_EQ)/inputs/findings.txt $(LANE_SOURCES) > $(LANE_EQ)/reference.log 2>&1
	cp $(LANE_SYNTH)/cfec_lane.v $(LANE_EQ)/inputs/netlist.v
	cp -r $(LANE_SYNTH)/stages $(LANE_EQ)/inputs/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
	    "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
	    "verilog_design1_top: 'cfec_lane'" \
	    "verilog_design2_top: 'cfec_lane'" \
	    "liberty_files: [$(subst $() ,$(comma) ,$(SS_LIBS))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['core_clk', 'rx_fclk', 'tx_clk']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: ['inputs/stages']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: 1800" > $(LANE_EQ)/job.yaml
	cd "$$(realpath $(LANE_EQ))" && $(EQCHECK) --config job.yaml > check.log 2>&1 \
	    || { tail -30 check.log; exit 1; }
	touch $@

.PHONY: equivalence-lane
equivalence-lane: $(LANE_EQ)/passed

# The top is proved with the lanes and SRAMs as black boxes, which both
# netlists hold alike, and its own clocks core_clk and hclk. The SRAM's
# simulation model gives the box its ports.
TOP_EQ = $(BUILD)/cfec_top/equivalence

$(TOP_EQ)/passed: $(TOP_SYNTH)/cfec_top.v
	rm -rf $(TOP_EQ)
	mkdir -p $(TOP_EQ)/inputs
	$(GATESYN) ref --top cfec_top --blackbox cfec_lane --blackbox fakeram7_64x256 \
	    $(addprefix --lib ,$(SS_LIBS)) -o $(TOP_EQ)/inputs/reference.v \
	    --findings $(TOP_EQ)/inputs/findings.txt $(TOP_SOURCES) sim/models/fakeram7_64x256.sv \
	    > $(TOP_EQ)/reference.log 2>&1 \
	    || { tail -30 $(TOP_EQ)/reference.log; exit 1; }
	cp $(TOP_SYNTH)/cfec_top.v $(TOP_EQ)/inputs/netlist.v
	cp -r $(TOP_SYNTH)/stages $(TOP_EQ)/inputs/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
	    "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
	    "verilog_design1_top: 'cfec_top'" \
	    "verilog_design2_top: 'cfec_top'" \
	    "liberty_files: [$(subst $() ,$(comma) ,$(SS_LIBS))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['core_clk', 'hclk']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: ['inputs/stages']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: 1800" > $(TOP_EQ)/job.yaml
	cd "$$(realpath $(TOP_EQ))" && $(EQCHECK) --config job.yaml > check.log 2>&1 \
	    || { tail -30 check.log; exit 1; }
	touch $@

.PHONY: equivalence-top
equivalence-top: $(TOP_EQ)/passed


# -----------------------------------------------------------------------------
# Placement reports at the slow corner
# -----------------------------------------------------------------------------

$(BUILD)/cfec_lane/place_report.txt: $(LANE_RESULTS)/3_place.odb flow/report_place.tcl
	CFEC_DB=$(abspath $<) CFEC_SDC=constraints/cfec_lane_func.sdc \
	    $(LAYPNR) -exit flow/report_place.tcl > $@.log 2>&1 || { tail -30 $@.log; exit 1; }
	grep -v '^read \|^wrote \|generated-by' $@.log > $@

$(BUILD)/cfec_top/place_report.txt: $(TOP_RESULTS)/3_place.odb flow/report_place.tcl
	CFEC_DB=$(abspath $<) CFEC_SDC=constraints/cfec_top_func.sdc \
	    CFEC_MACRO_LIBS="$(SRAM_LIB) $(abspath $(LANE_VIEWS))/cfec_lane_slow.lib" \
	    $(LAYPNR) -exit flow/report_place.tcl > $@.log 2>&1 || { tail -30 $@.log; exit 1; }
	grep -v '^read \|^wrote \|generated-by' $@.log > $@

.PHONY: report-place-lane report-place-top
report-place-lane: $(BUILD)/cfec_lane/place_report.txt
report-place-top:  $(BUILD)/cfec_top/place_report.txt

# -----------------------------------------------------------------------------
# Checks of the placed levels
# -----------------------------------------------------------------------------

CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TOP_LEFS  = $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(LANE_VIEWS)/cfec_lane.lef
TOP_LIBS  = $(SS_LIBS) $(SRAM_LIB) $(LANE_VIEWS)/cfec_lane_slow.lib

# Constraints are judged in each sign-off mode, where scan_en is held, and
# not in the flow's own SDC, which leaves it free.
check_flow = $(PYTHON) scripts/check_flow.py --stage place --threads 4 \
             --rc $(PLATFORM_DIR)/setRC.tcl --pending signoff/pending

.PHONY: check-floorplan-lane check-flow-lane early-lane
check-floorplan-lane: $(BUILD)/cfec_lane/placed.def
	$(PYTHON) scripts/check_floorplan.py --def $< --config flow/cfec_lane/config.mk \
	    $(addprefix --lef ,$(CELL_LEFS))

check-flow-lane: $(BUILD)/cfec_lane/placed.def
	$(check_flow) --def $< --logs $(LANE_LOGS) --reports $(LANE_REPORTS) \
	    --sdc func=constraints/cfec_lane_func.sdc --sdc shift=constraints/cfec_lane_shift.sdc \
	    $(addprefix --lef ,$(CELL_LEFS)) $(addprefix --liberty ,$(SS_LIBS)) \
	    --work $(BUILD)/checks/cfec_lane

early-lane: $(BUILD)/cfec_lane/placed.def
	signoff run signoff/cfec_lane.toml --early $< --out $(BUILD)/signoff/cfec_lane.early

.PHONY: check-floorplan-top check-flow-top early-top
check-floorplan-top: $(BUILD)/cfec_top/placed.def
	$(PYTHON) scripts/check_floorplan.py --def $< --config flow/cfec_top/config.mk \
	    $(addprefix --lef ,$(TOP_LEFS))

check-flow-top: $(BUILD)/cfec_top/placed.def
	$(check_flow) --def $< --logs $(TOP_LOGS) --reports $(TOP_REPORTS) \
	    --sdc func=constraints/cfec_top_func.sdc --sdc shift=constraints/cfec_top_shift.sdc \
	    $(addprefix --lef ,$(TOP_LEFS)) $(addprefix --liberty ,$(TOP_LIBS)) \
	    --work $(BUILD)/checks/cfec_top

early-top: $(BUILD)/cfec_top/placed.def
	signoff run signoff/cfec_top.toml --early $< --out $(BUILD)/signoff/cfec_top.early

# The including Makefile's own first target stays its default goal.
.DEFAULT_GOAL :=
