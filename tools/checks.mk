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
