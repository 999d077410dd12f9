# =============================================================================
# checks.mk  Retry turnaround, four-state reset and scan shift checks
# =============================================================================

POPPY        ?= poppy
CHECKS_WORK  ?= $(BUILD)/checks
CHECK_JOBS   ?= 4

.PHONY: check-turnaround check-xprop-lane check-xprop-top check-scan-lane check-scan-top

# -----------------------------------------------------------------------------
# Retry turnaround in the top testbench
# -----------------------------------------------------------------------------

check-turnaround:
	$(PYTHON) scripts/check_turnaround.py --work $(CHECKS_WORK)/turnaround --jobs $(CHECK_JOBS) \
	    --runs test=errors --runs test=recovery

# -----------------------------------------------------------------------------
# Four-state reset of each level
# -----------------------------------------------------------------------------

# Every register and memory starts unknown. The run must end with its
# passing line, so a crash or a time-out fails as well as a failed check.
XPROP_TIMEOUT = 120

define xprop_run
	mkdir -p $(CHECKS_WORK)/xprop
	printf '%s\n' '--timescale 1ns/1ps' $(2) > $(CHECKS_WORK)/xprop/$(1).f
	timeout $(XPROP_TIMEOUT) $(POPPY) sim -f $(CHECKS_WORK)/xprop/$(1).f --top cfec_$(1)_xprop_tb --seed 1 \
	    > $(CHECKS_WORK)/xprop/$(1).log 2>&1 || { tail -30 $(CHECKS_WORK)/xprop/$(1).log; exit 1; }
	grep '^XPROP PASS' $(CHECKS_WORK)/xprop/$(1).log || { tail -30 $(CHECKS_WORK)/xprop/$(1).log; exit 1; }
endef

check-xprop-lane:
	$(call xprop_run,lane,$(LANE_SOURCES) $(sort $(wildcard sim/models/*.sv)) tests/xprop/cfec_lane_xprop_tb.sv)

check-xprop-top:
	$(call xprop_run,top,$(TOP_SOURCES) $(sort $(wildcard sim/models/*.sv)) tests/xprop/cfec_top_xprop_tb.sv)

# -----------------------------------------------------------------------------
# Scan shift through the chains of each level
# -----------------------------------------------------------------------------

# The placed database is copied before its netlist is written, because a
# layout run may rewrite it meanwhile. SCAN_LANE_NETLIST can name the routed
# netlist instead.
SCAN_LANE_WORK    = $(CHECKS_WORK)/scan_lane
SCAN_LANE_NETLIST ?= $(SCAN_LANE_WORK)/cfec_lane_place.v

$(SCAN_LANE_WORK)/cfec_lane_place.v: $(LANE_RESULTS)/3_place.odb tests/scan/write_netlist.tcl
	mkdir -p $(@D)
	cp $< $(@D)/cfec_lane_place.odb
	CFEC_DB=$(abspath $(@D))/cfec_lane_place.odb CFEC_NETLIST=$(abspath $@) \
	    $(LAYPNR) -exit tests/scan/write_netlist.tcl > $@.log 2>&1 || { tail -30 $@.log; exit 1; }
	test -s $@

check-scan-lane: $(SCAN_LANE_NETLIST)
	$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_LANE_NETLIST) --top cfec_lane \
	    --config flow/cfec_lane/config.mk --platform $(PLATFORM_DIR) --work $(SCAN_LANE_WORK) \
	    --jobs $(CHECK_JOBS)

# The routed top's hand-off netlist, with the lane's hand-off netlist under
# each lane instance, so that every chain shifts through the gates of both.
# The build of the simulation takes about ten minutes. The netlists are not
# prerequisites, so that a check never starts a layout stage, and a missing
# netlist fails the check.
SCAN_TOP_WORK         = $(CHECKS_WORK)/scan_top
SCAN_TOP_NETLIST      ?= $(SHIP_FINAL)/cfec_top.v
SCAN_TOP_LANE_NETLIST ?= $(LANE_VIEWS)/cfec_lane.v
SCAN_TOP_TIMEOUT      ?= 1800

check-scan-top:
	$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_TOP_NETLIST) --top cfec_top \
	    --config flow/cfec_top/config.mk --platform $(PLATFORM_DIR) --work $(SCAN_TOP_WORK) \
	    --block cfec_lane=$(SCAN_TOP_LANE_NETLIST),flow/cfec_lane/config.mk --block-netlists \
	    --jobs $(CHECK_JOBS) --timeout $(SCAN_TOP_TIMEOUT)

# Before the top is routed, the same check runs on a copy of its placed
# database, with the lane's netlist as SCAN_LANE_NETLIST names it.
.PHONY: check-scan-top-placed
$(SCAN_TOP_WORK)/cfec_top_place.v: $(TOP_RESULTS)/3_place.odb tests/scan/write_netlist.tcl
	mkdir -p $(@D)
	cp $< $(@D)/cfec_top_place.odb
	CFEC_DB=$(abspath $(@D))/cfec_top_place.odb CFEC_NETLIST=$(abspath $@) \
	    $(LAYPNR) -exit tests/scan/write_netlist.tcl > $@.log 2>&1 || { tail -30 $@.log; exit 1; }
	test -s $@

check-scan-top-placed: $(SCAN_TOP_WORK)/cfec_top_place.v $(SCAN_LANE_NETLIST)
	$(MAKE) --no-print-directory check-scan-top SCAN_TOP_NETLIST=$< SCAN_TOP_LANE_NETLIST=$(SCAN_LANE_NETLIST)

# -----------------------------------------------------------------------------
# Spare cells of each level
# -----------------------------------------------------------------------------

# The placed DEF is held against a later stage's database of the same level,
# the final one unless SPARES_LANE_STAGE or SPARES_TOP_STAGE names another
# (4_cts, 5_1_grt), whose DEF is written here. No layout stage is started: a
# missing database fails.
SPARES_WORK       = $(CHECKS_WORK)/spares
SPARES_LANE_STAGE ?= 6_final
SPARES_TOP_STAGE  ?= 6_final

# Database $(1) to DEF $(2)
define spares_def
	mkdir -p $(SPARES_WORK)
	test -s $(1) || { echo "FAIL spares: no database $(1)"; exit 1; }
	CFEC_DB=$(abspath $(1)) CFEC_DEF=$(abspath $(2)) $(LAYPNR) -exit flow/write_def.tcl > $(2).log 2>&1 \
	    || { tail -30 $(2).log; exit 1; }
endef

.PHONY: check-spares-lane check-spares-top check-spares-cases

check-spares-lane: $(BUILD)/cfec_lane/placed.def
	$(call spares_def,$(LANE_RESULTS)/$(SPARES_LANE_STAGE).odb,$(SPARES_WORK)/cfec_lane_$(SPARES_LANE_STAGE).def)
	$(PYTHON) scripts/check_spares.py --placed $< --final $(SPARES_WORK)/cfec_lane_$(SPARES_LANE_STAGE).def \
	    $(addprefix --lef ,$(CELL_LEFS))

check-spares-top: $(BUILD)/cfec_top/placed.def
	$(call spares_def,$(ROUTE_RESULTS)/$(SPARES_TOP_STAGE).odb,$(SPARES_WORK)/cfec_top_$(SPARES_TOP_STAGE).def)
	$(PYTHON) scripts/check_spares.py --placed $< --final $(SPARES_WORK)/cfec_top_$(SPARES_TOP_STAGE).def \
	    $(addprefix --lef ,$(TOP_LEFS))

# Each case breaks one rule, which must fail, while the placed case passes
SPARES_CASES = tests/cases/spares
SPARES_CASE_RULES = untied:ties loaded:outputs moved:fixed resized:fixed short:mix

check-spares-cases:
	mkdir -p $(SPARES_WORK)
	$(PYTHON) scripts/check_spares.py --placed $(SPARES_CASES)/placed.def --final $(SPARES_CASES)/placed.def \
	    $(addprefix --lef ,$(CELL_LEFS)) > $(SPARES_WORK)/case_placed.txt || { cat $(SPARES_WORK)/case_placed.txt; exit 1; }
	for entry in $(SPARES_CASE_RULES); do \
	    case=$${entry%%:*}; rule=$${entry#*:}; \
	    if $(PYTHON) scripts/check_spares.py --placed $(SPARES_CASES)/placed.def --final $(SPARES_CASES)/$$case.def \
	        $(addprefix --lef ,$(CELL_LEFS)) > $(SPARES_WORK)/case_$$case.txt; then \
	        echo "FAIL spares-cases: $$case passed"; exit 1; fi; \
	    grep -q "^FAIL  $$rule " $(SPARES_WORK)/case_$$case.txt \
	        || { echo "FAIL spares-cases: $$case did not fail on $$rule"; cat $(SPARES_WORK)/case_$$case.txt; exit 1; }; \
	    echo "$$case: $$(grep -m1 "^FAIL  $$rule " $(SPARES_WORK)/case_$$case.txt)"; \
	done
	@echo "PASS spares-cases: the placed case passes, each broken case fails on its rule"
