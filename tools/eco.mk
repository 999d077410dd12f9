# =============================================================================
# eco.mk  Replay-control ECO on the routed top of release 1.1
# =============================================================================

# The patches in eco/replay_control/ are applied to a copy of the RTL and
# the testbench, the copy is synthesized as the release was, and
# scripts/eco_cones.py compares both netlists register by register. Its edit
# list is applied to the release's routed top by
# flow/cfec_top/eco_functional.tcl, and the flow's final stage writes the
# netlist, parasitics and GDS of the result in a work area of its own.
ECO_NAME     = replay_control
ECO          = $(BUILD)/eco/$(ECO_NAME)
ECO_SRC      = $(ECO)/src
ECO_SYNTH    = $(ECO)/synth
ECO_LAYOUT   = $(ECO)/layout
ECO_HOME     = $(ECO)/route
ECO_RESULTS  = $(ECO_HOME)/results/asap7/cfec_top/base
ECO_FINAL    = $(ECO)/final
ECO_PATCHES  = $(sort $(wildcard eco/$(ECO_NAME)/*.patch))

ECO_TOP_SOURCES = $(patsubst %,$(ECO_SRC)/%,$(TOP_SOURCES))

$(eval $(call content_stamp,eco-source,$(TOP_SOURCES) $(wildcard tb/*) $(ECO_PATCHES)))

# -----------------------------------------------------------------------------
# Patched sources and their synthesis
# -----------------------------------------------------------------------------

$(ECO_SRC)/applied: $(STAMPS)/eco-source
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

$(ECO_SYNTH)/cfec_top.v: $(ECO_SRC)/applied $(LANE_VIEWS)/cfec_lane_slow.lib tools/synth.tcl
	mkdir -p $(ECO_SYNTH)
	$(GATESYN) tools/synth.tcl -top cfec_top -sdc constraints/cfec_top_func.sdc \
	    -out $(ECO_SYNTH) -threads $(THREADS) -blackbox cfec_lane \
	    -macro_lib $(SRAM_LIB) -macro_lib $(LANE_VIEWS)/cfec_lane_slow.lib $(ECO_TOP_SOURCES) \
	    > $(ECO_SYNTH)/synth.log 2>&1 || { tail -30 $(ECO_SYNTH)/synth.log; exit 1; }
	test -s $@

.PHONY: eco-source eco-synth
eco-source: $(ECO_SRC)/applied
eco-synth:  $(ECO_SYNTH)/cfec_top.v

# -----------------------------------------------------------------------------
# Edit list and layout
# -----------------------------------------------------------------------------

ECO_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
             asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef) $(LANE_VIEWS)/cfec_lane.lef
ECO_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO OA SIMPLE,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
             $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz)

$(ECO)/edit.tcl: $(ECO_SYNTH)/cfec_top.v $(TOP_SYNTH)/cfec_top.v $(ROUTE_RESULTS)/6_final.v scripts/eco_cones.py
	mkdir -p $(ECO)/cones
	rm -f $(ECO)/cones/cec.log
	$(PYTHON) scripts/eco_cones.py --old $(TOP_SYNTH)/cfec_top.v --new $(ECO_SYNTH)/cfec_top.v \
	    --routed $(ROUTE_RESULTS)/6_final.v --top cfec_top $(addprefix --lef ,$(ECO_LEFS)) \
	    $(addprefix --liberty ,$(ECO_LIBS)) --work $(ECO)/cones --tcl $@.new --report $(ECO)/plan.txt \
	    > $(ECO)/cones/run.log 2>&1 || { tail -30 $(ECO)/cones/run.log; exit 1; }
	mv $@.new $@
	tail -1 $(ECO)/cones/run.log

ECO_SESSION = CFEC_LANE_VIEWS=$(abspath $(LANE_VIEWS)) FLOW_HOME=$(FLOW_HOME) \
              timeout 3600 $(LAYPNR) -threads $(THREADS) -exit

$(ECO_LAYOUT)/eco.odb: $(ECO)/edit.tcl $(ROUTE_RESULTS)/6_final.odb flow/cfec_top/eco_functional.tcl
	mkdir -p $(ECO_LAYOUT)
	CFEC_DB=$(abspath $(ROUTE_RESULTS))/6_final.odb CFEC_EDITS=$(abspath $<) \
	    CFEC_OUT=$(abspath $@).new CFEC_REPORT=$(abspath $(ECO_LAYOUT))/eco.txt \
	    $(ECO_SESSION) flow/cfec_top/eco_functional.tcl > $(ECO_LAYOUT)/eco.log 2>&1 \
	    || { tail -30 $(ECO_LAYOUT)/eco.log; exit 1; }
	mv $@.new $@
	grep '^ECO:' $(ECO_LAYOUT)/eco.log

# -----------------------------------------------------------------------------
# Final database, GDS and views
# -----------------------------------------------------------------------------

# The flow's final stage reads 6_1_fill.odb, here the ECO's database.
ECO_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/cfec_top/config.mk \
           WORK_HOME=$(abspath $(ECO_HOME)) CFEC_LANE_VIEWS=$(abspath $(LANE_VIEWS)) \
           -o $(abspath $(ECO_RESULTS))/1_2_yosys.v -o $(abspath $(ECO_RESULTS))/1_2_yosys.sdc

$(ECO_RESULTS)/6_final.odb: $(ECO_LAYOUT)/eco.odb $(LANE_VIEWS)/cfec_lane.gds
	rm -rf $(ECO_HOME)
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_LAYOUT)/eco.odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(ROUTE_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ROUTE_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) do-6_final.sdc do-6_report do-gds
	test -s $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb

ECO_VIEWS = $(subst $(TOP_FINAL),$(ECO_FINAL),$(TOP_VIEWS))

$(ECO_FINAL)/views.done: $(ECO_RESULTS)/6_final.odb flow/cfec_top/final_views.tcl $(LANE_VIEW_FILES)
	rm -rf $(ECO_FINAL)
	mkdir -p $(ECO_FINAL)
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/cfec_top.gds
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/cfec_top.def
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/cfec_top.v
	for corner in $(TOP_CORNERS); do \
	    CFEC_DB=$(abspath $(ECO_RESULTS))/6_final.odb CFEC_CORNER=$$corner \
	    CFEC_LANE_VIEWS=$(abspath $(LANE_VIEWS)) CFEC_OUT=$(abspath $(ECO_FINAL)) \
	    $(LAYPNR) -exit flow/cfec_top/final_views.tcl > $(ECO_FINAL)/$$corner.log 2>&1 \
	        || { tail -30 $(ECO_FINAL)/$$corner.log; exit 1; }; \
	done
	for mode in $(TOP_MODES); do \
	    CFEC_DB=$(abspath $(ECO_RESULTS))/6_final.odb CFEC_CORNER=slow CFEC_MODE=$$mode \
	    CFEC_LANE_VIEWS=$(abspath $(LANE_VIEWS)) CFEC_OUT=$(abspath $(ECO_FINAL)) \
	    $(LAYPNR) -exit flow/cfec_top/final_views.tcl > $(ECO_FINAL)/$$mode.log 2>&1 \
	        || { tail -30 $(ECO_FINAL)/$$mode.log; exit 1; }; \
	done
	for view in $(ECO_VIEWS); do test -s $$view || { echo "missing $$view"; exit 1; }; done
	touch $@

.PHONY: eco-edits eco-layout eco-final eco
eco-edits:  $(ECO)/edit.tcl
eco-layout: $(ECO_LAYOUT)/eco.odb
eco-final:  $(ECO_RESULTS)/6_final.odb
eco:        $(ECO_FINAL)/views.done

# The frozen check's exceptions: the old cones' removed cells and the new
# flops, as sign-off prints their names
.PHONY: eco-frozen-names
eco-frozen-names: $(ECO_LAYOUT)/eco.odb
	@awk '$$1 == "removed" || ($$1 == "added" && $$3 ~ /^SDF/) { name = $$2; gsub(/\\/, "", name); gsub("/", ".", name); printf "          \"%s\",\n", name }' \
	    $(ECO_LAYOUT)/eco.txt

# -----------------------------------------------------------------------------
# Final equivalence of the ECO's netlist with the patched RTL
# -----------------------------------------------------------------------------

ECO_EQ_FINAL = $(ECO)/equivalence_final

$(ECO_EQ_FINAL)/passed: $(ECO_RESULTS)/6_final.odb
	rm -rf $(ECO_EQ_FINAL)
	mkdir -p $(ECO_EQ_FINAL)/inputs
	$(GATESYN) ref --top cfec_top --blackbox cfec_lane --blackbox fakeram7_64x256 --remove-port scan_out \
	    $(addprefix --lib ,$(SS_LIBS)) -o $(ECO_EQ_FINAL)/inputs/reference.v \
	    --findings $(ECO_EQ_FINAL)/inputs/findings.txt $(ECO_TOP_SOURCES) sim/models/fakeram7_64x256.sv \
	    > $(ECO_EQ_FINAL)/reference.log 2>&1 \
	    || { tail -30 $(ECO_EQ_FINAL)/reference.log; exit 1; }
	$(call final_netlist,$(ECO_RESULTS)/6_final.v,$(ECO_EQ_FINAL)/inputs/netlist.v)
	cp -r $(ECO_SYNTH)/stages $(ECO_EQ_FINAL)/inputs/stages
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
	    "threads: $(GATE_THREADS)" \
	    "budget_wall_s: 1800" > $(ECO_EQ_FINAL)/job.yaml
	cd "$$(realpath $(ECO_EQ_FINAL))" && $(EQCHECK) --config job.yaml > check.log 2>&1 \
	    || { tail -30 check.log; exit 1; }
	touch $@

.PHONY: eco-equivalence
eco-equivalence: $(ECO_EQ_FINAL)/passed
