# =============================================================================
# gate.mk  Routed flow gate and equivalence of the final netlists
# =============================================================================

GATE_THREADS ?= 4
GATE_WORK    ?= $(BUILD)/checks

FF_LIBS = $(foreach vt,RVT LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
            $(foreach group,SIMPLE AO OA,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_FF_nldm_211120.lib.gz) \
            $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz)

# The routed top lives in a work area of its own, seeded from placement, so
# its placement logs are read from the placement work area.
GATE_TOP_HOME    ?= $(or $(TOP_ROUTE_HOME),$(BUILD)/cfec_top/route)
GATE_TOP_RESULTS  = $(GATE_TOP_HOME)/results/asap7/cfec_top/base
GATE_TOP_LOGS     = $(GATE_TOP_HOME)/logs/asap7/cfec_top/base
GATE_TOP_REPORTS  = $(GATE_TOP_HOME)/reports/asap7/cfec_top/base

# -----------------------------------------------------------------------------
# Routed flow gate
# -----------------------------------------------------------------------------

# One session judges the final DEF, and one per mode and corner times the
# final netlist on its extracted wires, four at a time on one thread each.
check_final = $(PYTHON) scripts/check_flow.py --stage final --jobs $(GATE_THREADS) --threads 1 \
              --rc $(PLATFORM_DIR)/setRC.tcl --pending signoff/pending

.PHONY: check-route-gate-lane check-route-gate-top
check-route-gate-lane: $(LANE_RESULTS)/6_final.def $(LANE_RESULTS)/6_final.v $(LANE_RESULTS)/6_final.spef
	$(check_final) --def $(LANE_RESULTS)/6_final.def --netlist $(LANE_RESULTS)/6_final.v \
	    --spef $(LANE_RESULTS)/6_final.spef --logs $(LANE_LOGS) --reports $(LANE_REPORTS) \
	    --sdc func=constraints/cfec_lane_func.sdc --sdc shift=constraints/cfec_lane_shift.sdc \
	    $(addprefix --lef ,$(CELL_LEFS)) $(addprefix --liberty ,$(SS_LIBS)) \
	    $(addprefix --fast-liberty ,$(FF_LIBS)) --work $(GATE_WORK)/cfec_lane_final

check-route-gate-top: $(GATE_TOP_RESULTS)/6_final.odb
	$(check_final) --def $(GATE_TOP_RESULTS)/6_final.def --netlist $(GATE_TOP_RESULTS)/6_final.v \
	    --spef $(GATE_TOP_RESULTS)/6_final.spef --logs $(TOP_LOGS) --logs $(GATE_TOP_LOGS) \
	    --reports $(TOP_REPORTS) --reports $(GATE_TOP_REPORTS) \
	    --sdc func=constraints/cfec_top_func.sdc --sdc shift=constraints/cfec_top_shift.sdc \
	    $(addprefix --lef ,$(TOP_LEFS)) $(addprefix --liberty ,$(TOP_LIBS)) \
	    $(addprefix --fast-liberty ,$(FF_LIBS) $(SRAM_LIB) $(LANE_VIEWS)/cfec_lane_fast.lib) \
	    --work $(GATE_WORK)/cfec_top_final

# -----------------------------------------------------------------------------
# Equivalence of the final netlists with the RTL
# -----------------------------------------------------------------------------

# The stitched chains drive scan_out, which the RTL ties low, so the port
# is taken off the reference and turned into a wire in the netlist copy.
# Filler, tap and decap cells have no function and are deleted from it.
define final_netlist
	awk 'skip { if ($$0 ~ /;/) skip = 0; next } \
	     /^ *(FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* / { if ($$0 !~ /;/) skip = 1; next } \
	     /^ +scan_out,$$/ { next } \
	     /^ output (\[[0-9]+:0\] )?scan_out;$$/ { sub(/output/, "wire") } \
	     { print }' $(1) > $(2)
	grep -q '^ wire \(\[[0-9]*:0\] \)\?scan_out;$$' $(2)
	! grep -q '^ *output.*scan_out\|^ *scan_out)' $(2)
	! grep -q '^ *\(FILLER\|TAPCELL\|DECAP\)' $(2)
endef

LANE_EQ_FINAL ?= $(BUILD)/cfec_lane/equivalence_final

$(LANE_EQ_FINAL)/passed: $(LANE_RESULTS)/6_final.v
	rm -rf $(LANE_EQ_FINAL)
	mkdir -p $(LANE_EQ_FINAL)/inputs
	$(GATESYN) ref --top cfec_lane $(addprefix --lib ,$(SS_LIBS)) --remove-port scan_out \
	    -o $(LANE_EQ_FINAL)/inputs/reference.v --findings $(LANE_EQ_FINAL)/inputs/findings.txt \
	    $(LANE_SOURCES) > $(LANE_EQ_FINAL)/reference.log 2>&1 \
	    || { tail -30 $(LANE_EQ_FINAL)/reference.log; exit 1; }
	$(call final_netlist,$<,$(LANE_EQ_FINAL)/inputs/netlist.v)
	cp -r $(LANE_SYNTH)/stages $(LANE_EQ_FINAL)/inputs/stages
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
	    "threads: $(GATE_THREADS)" \
	    "budget_wall_s: 1800" > $(LANE_EQ_FINAL)/job.yaml
	cd "$$(realpath $(LANE_EQ_FINAL))" && $(EQCHECK) --config job.yaml > check.log 2>&1 \
	    || { tail -30 check.log; exit 1; }
	touch $@

# The lanes and SRAMs stay black boxes, compared at their pins, as in the
# top's equivalence run after synthesis.
TOP_EQ_FINAL ?= $(BUILD)/cfec_top/equivalence_final

$(TOP_EQ_FINAL)/passed: $(GATE_TOP_RESULTS)/6_final.odb
	rm -rf $(TOP_EQ_FINAL)
	mkdir -p $(TOP_EQ_FINAL)/inputs
	$(GATESYN) ref --top cfec_top --blackbox cfec_lane --blackbox fakeram7_64x256 --remove-port scan_out \
	    $(addprefix --lib ,$(SS_LIBS)) -o $(TOP_EQ_FINAL)/inputs/reference.v \
	    --findings $(TOP_EQ_FINAL)/inputs/findings.txt $(TOP_SOURCES) sim/models/fakeram7_64x256.sv \
	    > $(TOP_EQ_FINAL)/reference.log 2>&1 \
	    || { tail -30 $(TOP_EQ_FINAL)/reference.log; exit 1; }
	$(call final_netlist,$(GATE_TOP_RESULTS)/6_final.v,$(TOP_EQ_FINAL)/inputs/netlist.v)
	cp -r $(TOP_SYNTH)/stages $(TOP_EQ_FINAL)/inputs/stages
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
	    "budget_wall_s: 1800" > $(TOP_EQ_FINAL)/job.yaml
	cd "$$(realpath $(TOP_EQ_FINAL))" && $(EQCHECK) --config job.yaml > check.log 2>&1 \
	    || { tail -30 check.log; exit 1; }
	touch $@

.PHONY: equivalence-final-lane equivalence-final-top
equivalence-final-lane: $(LANE_EQ_FINAL)/passed
equivalence-final-top:  $(TOP_EQ_FINAL)/passed

# -----------------------------------------------------------------------------
# The gate's own test
# -----------------------------------------------------------------------------

# The gate is given copies of the routed lane with faults, and must fail on
# each: the wires of the first routed net and the VSS pins taken out of the
# DEF, an SRAM placed outside the die, the resistors of the first net of
# two pins or more taken out of the parasitics, the output delay of
# evt_slip taken out of the functional SDC, and the constraints, router
# report and pending rows of tests/cases/flow_gate. The pending list holds
# the setup fault and a row under which nothing fails.
GATE_CASES = $(GATE_WORK)/cfec_lane_cases
GATE_CASE_FAILS = unrouted supply macros opens route_drc func_slow_unmatched func_slow_unconstrained \
                  func_slow_hold_rx_fclk func_fast_hold_rx_fclk

.PHONY: check-route-gate-cases
check-route-gate-cases: $(LANE_RESULTS)/6_final.def $(LANE_RESULTS)/6_final.v $(LANE_RESULTS)/6_final.spef
	rm -rf $(GATE_CASES)
	mkdir -p $(GATE_CASES)
	awk '/^COMPONENTS [0-9]+ ;/ { print "COMPONENTS " $$2 + 1 " ;"; \
	         print "    - gate_case_sram fakeram7_64x256 + PLACED ( -20000 0 ) N ;"; next } \
	     /^NETS / { nets = 1 } \
	     /^END NETS/ { nets = 0 } \
	     nets && !done && /^ *\+ ROUTED/ { cut = 1 } \
	     cut { if ($$0 ~ /;$$/) { print "      ;"; cut = 0; done = 1 } next } \
	     { sub(/ \( \* VSS \)/, ""); print }' $(LANE_RESULTS)/6_final.def > $(GATE_CASES)/6_final.def
	awk '/^\*D_NET/ { current = $$2; section = ""; pins = 0 } \
	     /^\*(CONN|CAP)/ { section = $$1 } \
	     /^\*RES/ { section = $$1; if (!done && pins >= 2) target = current } \
	     section == "*CONN" && /^\*[IP] / { pins++ } \
	     section == "*RES" && current == target && /^[0-9]/ { next } \
	     /^\*END/ && current == target { done = 1 } \
	     { print }' $(LANE_RESULTS)/6_final.spef > $(GATE_CASES)/6_final.spef
	test $$(wc -l < $(GATE_CASES)/6_final.spef) -lt $$(wc -l < $(LANE_RESULTS)/6_final.spef)
	test $$(grep -c ROUTED $(GATE_CASES)/6_final.def) -lt $$(grep -c ROUTED $(LANE_RESULTS)/6_final.def)
	sed 's/evt_locked evt_slip}]/evt_locked}]/' constraints/cfec_lane_func.sdc > $(GATE_CASES)/cfec_lane_func.sdc
	! cmp -s constraints/cfec_lane_func.sdc $(GATE_CASES)/cfec_lane_func.sdc
	cat tests/cases/flow_gate/faults.sdc >> $(GATE_CASES)/cfec_lane_func.sdc
	! $(check_final) --def $(GATE_CASES)/6_final.def --netlist $(LANE_RESULTS)/6_final.v \
	    --spef $(GATE_CASES)/6_final.spef --logs $(LANE_LOGS) \
	    --reports $(LANE_REPORTS) --reports tests/cases/flow_gate \
	    --sdc func=$(GATE_CASES)/cfec_lane_func.sdc --pending tests/cases/flow_gate/pending \
	    $(addprefix --lef ,$(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram7_64x256.lef) \
	    $(addprefix --liberty ,$(SS_LIBS)) $(addprefix --fast-liberty ,$(FF_LIBS)) \
	    --work $(GATE_CASES)/work > $(GATE_CASES)/gate.txt
	for key in $(GATE_CASE_FAILS); do \
	    grep -q "^FAIL  *flow_lane_final_$$key " $(GATE_CASES)/gate.txt \
	        || { echo "the gate passed a fault: $$key"; cat $(GATE_CASES)/gate.txt; exit 1; }; \
	done
	grep -q '^PENDING  *flow_lane_final_func_slow_setup_core_clk ' $(GATE_CASES)/gate.txt
	grep -q '^FAIL  *flow_lane_final_func_fast_setup_core_clk .*stale pending row' $(GATE_CASES)/gate.txt
	grep '^FAIL\|^PENDING' $(GATE_CASES)/gate.txt
