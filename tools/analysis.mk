# =============================================================================
# analysis.mk  Clock, window, cell, latency and flat timing checks
# =============================================================================

# The project's own checks of targets that sign-off does not measure. Each
# session of the router runs one corner and one mode, with a time limit, and
# each check exits non-zero when a target is missed or a report is missing
# or incomplete. The inputs default to the routed results and can be pointed
# elsewhere on make's command line.

ANALYSIS         ?= $(BUILD)/analysis
ANALYSIS_THREADS ?= 4
LANE_TIMEOUT     ?= 600
FLAT_TIMEOUT     ?= 3600

ANALYSIS_SESSION = FLOW_HOME=$(FLOW_HOME) timeout $(1) $(LAYPNR) -threads $(ANALYSIS_THREADS) -exit

# -----------------------------------------------------------------------------
# Lane clocks and transmit window
# -----------------------------------------------------------------------------

# The lane's database from the clock tree on. With LANE_CHECK_SPEF empty the
# wires are estimated from placement, as for 4_cts.odb.
LANE_CHECK_DB   ?= $(LANE_RESULTS)/6_final.odb
LANE_CHECK_SPEF ?= $(LANE_RESULTS)/6_final.spef
LANE_ANALYSIS    = $(ANALYSIS)/cfec_lane

# Each session takes seconds, so the reports are made afresh every time.
# The database and parasitics are not prerequisites, so that a check never
# starts a layout stage, and a missing one fails the check.
$(LANE_ANALYSIS)/timing_slow.txt $(LANE_ANALYSIS)/timing_fast.txt: $(LANE_ANALYSIS)/timing_%.txt: FORCE
	mkdir -p $(@D)
	for input in $(LANE_CHECK_DB) $(LANE_CHECK_SPEF); do test -s $$input || { echo "missing $$input"; exit 1; }; done
	CFEC_DB=$(abspath $(LANE_CHECK_DB)) CFEC_SPEF=$(if $(LANE_CHECK_SPEF),$(abspath $(LANE_CHECK_SPEF))) \
	    CFEC_CORNER=$* CFEC_SDC=constraints/cfec_lane_func.sdc \
	    $(call ANALYSIS_SESSION,$(LANE_TIMEOUT)) scripts/lane_timing.tcl > $@.log 2>&1 \
	    || { tail -30 $@.log; exit 1; }
	mv $@.log $@

LANE_TIMING_REPORTS = --report slow=$(LANE_ANALYSIS)/timing_slow.txt --report fast=$(LANE_ANALYSIS)/timing_fast.txt

.PHONY: check-clocks-lane check-tx-window-lane
check-clocks-lane: $(LANE_ANALYSIS)/timing_slow.txt $(LANE_ANALYSIS)/timing_fast.txt
	$(PYTHON) scripts/check_clocks.py $(LANE_TIMING_REPORTS)

check-tx-window-lane: $(LANE_ANALYSIS)/timing_slow.txt $(LANE_ANALYSIS)/timing_fast.txt
	$(PYTHON) scripts/check_tx_window.py $(LANE_TIMING_REPORTS) --groups 1

# The receive capture's figures of the specification's section 10.2, each
# corner and mode in a session of its own, on the lane's routed wires
CAPTURE_REPORTS = $(foreach c,slow fast,$(foreach m,func shift,$(LANE_ANALYSIS)/capture_$(c)_$(m).txt))

$(LANE_ANALYSIS)/capture_%.txt: FORCE
	mkdir -p $(@D)
	for input in $(LANE_CHECK_DB) $(LANE_CHECK_SPEF); do test -s $$input || { echo "missing $$input"; exit 1; }; done
	CFEC_DB=$(abspath $(LANE_CHECK_DB)) CFEC_SPEF=$(abspath $(LANE_CHECK_SPEF)) \
	    CFEC_CORNER=$(word 1,$(subst _, ,$*)) CFEC_MODE=$(word 2,$(subst _, ,$*)) \
	    $(call ANALYSIS_SESSION,$(LANE_TIMEOUT)) scripts/capture_timing.tcl > $@.log 2>&1 \
	    || { tail -30 $@.log; exit 1; }
	mv $@.log $@

.PHONY: capture-timing
capture-timing: SHELL = /bin/bash
capture-timing: $(CAPTURE_REPORTS)
	$(PYTHON) scripts/capture_table.py $(CAPTURE_REPORTS) | tee $(LANE_ANALYSIS)/capture_table.txt; \
	    test $${PIPESTATUS[0]} -eq 0

# The good case passes, and each broken copy of it must fail: a negative
# hold at the pins, a capture skew over 60 ps, a report cut short and a
# report missing.
CAPTURE_CASES = tests/cases/capture
CAPTURE_WORK  = $(ANALYSIS)/capture_cases
.PHONY: check-capture-cases
check-capture-cases:
	rm -rf $(CAPTURE_WORK) && mkdir -p $(CAPTURE_WORK)
	$(PYTHON) scripts/capture_table.py $(CAPTURE_CASES)/capture_*.txt > $(CAPTURE_WORK)/good.txt \
	    || { cat $(CAPTURE_WORK)/good.txt; exit 1; }
	for case in hold skew short missing; do \
	    mkdir -p $(CAPTURE_WORK)/$$case && cp $(CAPTURE_CASES)/capture_*.txt $(CAPTURE_WORK)/$$case/; \
	done
	sed -i 's/^figure pins.hold.worst .*/figure pins.hold.worst -3.0/' $(CAPTURE_WORK)/hold/capture_fast_shift.txt
	sed -i 's/^figure bank.skew .*/figure bank.skew 61.0/' $(CAPTURE_WORK)/skew/capture_slow_func.txt
	sed -i '/^figure done/d' $(CAPTURE_WORK)/short/capture_fast_func.txt
	rm $(CAPTURE_WORK)/missing/capture_slow_shift.txt
	for case in hold skew short missing; do \
	    if $(PYTHON) scripts/capture_table.py $(CAPTURE_WORK)/$$case/capture_*.txt > $(CAPTURE_WORK)/$$case.txt; then \
	        echo "FAIL capture case $$case passed"; exit 1; fi; \
	    echo "case $$case: $$(grep '^FAIL' $(CAPTURE_WORK)/$$case.txt | head -1)"; \
	done
	echo "PASS capture cases: the good case passes, 4 broken cases fail"

# -----------------------------------------------------------------------------
# Utilization and threshold voltages
# -----------------------------------------------------------------------------

# The routed databases of both levels. A census takes seconds and is made
# afresh every time, from the database named, which is not a prerequisite,
# so that a check never starts a layout stage.
TOP_CHECK_DB ?= $(ROUTE_RESULTS)/6_final.odb

$(LANE_ANALYSIS)/census.txt: FORCE
	mkdir -p $(@D)
	test -s $(LANE_CHECK_DB) || { echo "missing $(LANE_CHECK_DB)"; exit 1; }
	CFEC_DB=$(abspath $(LANE_CHECK_DB)) $(call ANALYSIS_SESSION,$(LANE_TIMEOUT)) scripts/cell_census.tcl \
	    > $@.log 2>&1 || { tail -30 $@.log; exit 1; }
	mv $@.log $@

$(ANALYSIS)/cfec_top/census.txt: FORCE
	mkdir -p $(@D)
	test -s $(TOP_CHECK_DB) || { echo "missing $(TOP_CHECK_DB)"; exit 1; }
	CFEC_DB=$(abspath $(TOP_CHECK_DB)) $(call ANALYSIS_SESSION,$(LANE_TIMEOUT)) scripts/cell_census.tcl \
	    > $@.log 2>&1 || { tail -30 $@.log; exit 1; }
	mv $@.log $@

.PHONY: check-utilization-lane check-vt
check-utilization-lane: $(LANE_ANALYSIS)/census.txt
	$(PYTHON) scripts/check_cells.py utilization --census $<

check-vt: $(LANE_ANALYSIS)/census.txt $(ANALYSIS)/cfec_top/census.txt
	$(PYTHON) scripts/check_cells.py vt --census lane=$(word 1,$^) --census top=$(word 2,$^)

# -----------------------------------------------------------------------------
# Receive latency
# -----------------------------------------------------------------------------

# The lane bench's latency run, as the sign-off bench run leaves its log.
# Where there is none, the check is given a missing file and fails.
LANE_LATENCY_LOG ?= $(wildcard $(BUILD)/signoff/cfec_lane.bench/bench/run.test=latency*.log)

.PHONY: check-latency
check-latency:
	$(PYTHON) scripts/check_latency.py \
	    $(addprefix --log ,$(or $(LANE_LATENCY_LOG),$(BUILD)/signoff/cfec_lane.bench/bench/run.test=latency.log))

# -----------------------------------------------------------------------------
# Flat timing, clocks and transmit window of the top
# -----------------------------------------------------------------------------

# The routed top's hand-off netlist and each corner's parasitics, with the
# lane's hand-off netlist and parasitics under each lane instance
FLAT_TOP_NETLIST   ?= $(SHIP_FINAL)/cfec_top.v
FLAT_TOP_SPEF_SLOW ?= $(SHIP_FINAL)/cfec_top_slow.spef
FLAT_TOP_SPEF_FAST ?= $(SHIP_FINAL)/cfec_top_fast.spef
FLAT_TOP_WIRES     ?= extracted
FLAT_LANE_NETLIST  ?= $(LANE_VIEWS)/cfec_lane.v
FLAT_LANE_SPEF     ?= $(LANE_VIEWS)/cfec_lane.spef
FLAT_ANALYSIS      ?= $(ANALYSIS)/cfec_top

FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF_SLOW) $(FLAT_TOP_SPEF_FAST) $(FLAT_LANE_NETLIST) \
              $(FLAT_LANE_SPEF)
FLAT_SCRIPTS = scripts/flat_timing.tcl scripts/clock_report.tcl scripts/tx_window.tcl \
               $(wildcard constraints/cfec_top_*.sdc)
FLAT_SESSIONS = func_slow func_fast shift_slow shift_fast

# A session takes minutes, so a report is made again only when the names,
# sizes or dates of its inputs change. The inputs are listed here rather
# than as prerequisites, so that a check never starts a layout stage, and a
# missing input fails the listing.
$(FLAT_ANALYSIS)/flat.inputs: FORCE
	@mkdir -p $(@D)
	@echo 'top wires $(FLAT_TOP_WIRES)' > $@.new
	@ls -lL --time-style=full-iso $(abspath $(FLAT_INPUTS)) >> $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(FLAT_ANALYSIS)/flat_%.txt: $(FLAT_ANALYSIS)/flat.inputs $(FLAT_SCRIPTS)
	CFEC_MODE=$(word 1,$(subst _, ,$*)) CFEC_CORNER=$(word 2,$(subst _, ,$*)) \
	    CFEC_SDC=constraints/cfec_top_$(word 1,$(subst _, ,$*)).sdc \
	    CFEC_TOP_NETLIST=$(abspath $(FLAT_TOP_NETLIST)) \
	    CFEC_TOP_SPEF=$(abspath $(if $(filter slow,$(word 2,$(subst _, ,$*))),$(FLAT_TOP_SPEF_SLOW),$(FLAT_TOP_SPEF_FAST))) \
	    CFEC_LANE_NETLIST=$(abspath $(FLAT_LANE_NETLIST)) CFEC_LANE_SPEF=$(abspath $(FLAT_LANE_SPEF)) \
	    CFEC_TOP_WIRES=$(FLAT_TOP_WIRES) \
	    $(call ANALYSIS_SESSION,$(FLAT_TIMEOUT)) scripts/flat_timing.tcl > $@.log 2>&1 \
	    || { tail -30 $@.log; exit 1; }
	mv $@.log $@

FLAT_FUNC_REPORTS = --report slow=$(FLAT_ANALYSIS)/flat_func_slow.txt --report fast=$(FLAT_ANALYSIS)/flat_func_fast.txt

.PHONY: check-flat-timing check-clocks-top check-tx-window-top
check-flat-timing: $(foreach session,$(FLAT_SESSIONS),$(FLAT_ANALYSIS)/flat_$(session).txt)
	$(PYTHON) scripts/check_flat_timing.py $(foreach session,$(FLAT_SESSIONS), \
	    --report $(session)=$(FLAT_ANALYSIS)/flat_$(session).txt)

check-clocks-top: $(FLAT_ANALYSIS)/flat_func_slow.txt $(FLAT_ANALYSIS)/flat_func_fast.txt
	$(PYTHON) scripts/check_clocks.py --level top $(FLAT_FUNC_REPORTS)

check-tx-window-top: $(FLAT_ANALYSIS)/flat_func_slow.txt $(FLAT_ANALYSIS)/flat_func_fast.txt
	$(PYTHON) scripts/check_tx_window.py --groups 8 $(FLAT_FUNC_REPORTS)

# Before the top is routed, its netlist and wires are written from a copy of
# its global route (or of an earlier database, with FLAT_ESTIMATE_WIRES set
# to placement), and the same checks run on them with the top's wires
# estimated. Both corners then read the same estimate.
FLAT_ESTIMATE_DB    ?= $(ROUTE_RESULTS)/5_1_grt.odb
FLAT_ESTIMATE_WIRES ?= global_routing
FLAT_LANE_LIB       ?= $(LANE_VIEWS)/cfec_lane_slow.lib
FLAT_ESTIMATE        = $(ANALYSIS)/cfec_top_estimate

$(FLAT_ESTIMATE)/estimate.inputs: FORCE
	@mkdir -p $(@D)
	@echo 'wires $(FLAT_ESTIMATE_WIRES)' > $@.new
	@ls -lL --time-style=full-iso $(abspath $(FLAT_ESTIMATE_DB) $(FLAT_LANE_LIB)) >> $@.new \
	    || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(FLAT_ESTIMATE)/cfec_top.v $(FLAT_ESTIMATE)/cfec_top.spef &: $(FLAT_ESTIMATE)/estimate.inputs scripts/flat_netlist.tcl
	cp $(FLAT_ESTIMATE_DB) $(FLAT_ESTIMATE)/estimate.odb
	CFEC_DB=$(abspath $(FLAT_ESTIMATE))/estimate.odb CFEC_LANE_LIB=$(abspath $(FLAT_LANE_LIB)) \
	    CFEC_OUT=$(abspath $(FLAT_ESTIMATE)) CFEC_WIRES=$(FLAT_ESTIMATE_WIRES) \
	    $(call ANALYSIS_SESSION,$(FLAT_TIMEOUT)) scripts/flat_netlist.tcl > $(FLAT_ESTIMATE)/netlist.log 2>&1 \
	    || { tail -30 $(FLAT_ESTIMATE)/netlist.log; exit 1; }
	rm -f $(FLAT_ESTIMATE)/estimate.odb

FLAT_ESTIMATE_CHECKS = check-flat-timing-estimate check-clocks-top-estimate check-tx-window-top-estimate

.PHONY: $(FLAT_ESTIMATE_CHECKS)
$(FLAT_ESTIMATE_CHECKS): %-estimate: $(FLAT_ESTIMATE)/cfec_top.v $(FLAT_ESTIMATE)/cfec_top.spef
	$(MAKE) --no-print-directory $* FLAT_ANALYSIS=$(FLAT_ESTIMATE) \
	    FLAT_TOP_NETLIST=$(FLAT_ESTIMATE)/cfec_top.v FLAT_TOP_SPEF_SLOW=$(FLAT_ESTIMATE)/cfec_top.spef \
	    FLAT_TOP_SPEF_FAST=$(FLAT_ESTIMATE)/cfec_top.spef FLAT_TOP_WIRES=estimated

# -----------------------------------------------------------------------------
# Per-group skew reports
# -----------------------------------------------------------------------------

# Capture and launch figures of every group, from the same views as the flat
# sessions, in functional mode at each corner. The reports and their summary
# are written to $(SKEW_ANALYSIS), and the summary script fails on a missed
# limit as well as on a missing or incomplete session.
SKEW_ANALYSIS = $(FLAT_ANALYSIS)/skew
SKEW_SCRIPTS  = scripts/skew_report.tcl scripts/clock_report.tcl scripts/tx_window.tcl \
                $(wildcard constraints/cfec_top_*.sdc)

$(SKEW_ANALYSIS)/skew_slow.txt $(SKEW_ANALYSIS)/skew_fast.txt: $(SKEW_ANALYSIS)/skew_%.txt: \
        $(FLAT_ANALYSIS)/flat.inputs $(SKEW_SCRIPTS)
	mkdir -p $(@D)
	CFEC_CORNER=$* CFEC_SDC=constraints/cfec_top_func.sdc \
	    CFEC_TOP_NETLIST=$(abspath $(FLAT_TOP_NETLIST)) \
	    CFEC_TOP_SPEF=$(abspath $(if $(filter slow,$*),$(FLAT_TOP_SPEF_SLOW),$(FLAT_TOP_SPEF_FAST))) \
	    CFEC_LANE_NETLIST=$(abspath $(FLAT_LANE_NETLIST)) CFEC_LANE_SPEF=$(abspath $(FLAT_LANE_SPEF)) \
	    CFEC_TOP_WIRES=$(FLAT_TOP_WIRES) \
	    $(call ANALYSIS_SESSION,$(FLAT_TIMEOUT)) scripts/skew_report.tcl > $@.log 2>&1 \
	    || { tail -30 $@.log; exit 1; }
	mv $@.log $@

.PHONY: skew-reports
skew-reports: $(SKEW_ANALYSIS)/skew_slow.txt $(SKEW_ANALYSIS)/skew_fast.txt
	$(PYTHON) scripts/skew_report.py --report slow=$(word 1,$^) --report fast=$(word 2,$^) \
	    --output $(SKEW_ANALYSIS)

# Each bad input must make the summary script fail, with the case's expected
# miss among its lines.
SKEW_CASES     = tests/cases/skew_report
SKEW_CASE_WORK = $(BUILD)/checks/skew_report_cases

define skew_case
	mkdir -p $(SKEW_CASE_WORK)
	$(PYTHON) scripts/skew_report.py $(2) --output $(SKEW_CASE_WORK)/$(1) > $(SKEW_CASE_WORK)/$(1).log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 1 ] && grep -q -F -- '$(3)' $(SKEW_CASE_WORK)/$(1).log; then \
	        echo "case $(1): fails as it must: $$(grep -F -m 1 -- '$(3)' $(SKEW_CASE_WORK)/$(1).log)"; \
	    else \
	        cat $(SKEW_CASE_WORK)/$(1).log; echo "case $(1): exit $$status, without '$(3)'"; exit 1; \
	    fi
endef

.PHONY: check-skew-report-cases
check-skew-report-cases:
	$(call skew_case,wide_capture,--report slow=$(SKEW_CASES)/wide_capture_slow.txt \
	    --report fast=$(SKEW_CASES)/wide_capture_fast.txt,group 2 capture skew at slow 75.0 ps over 60)
	$(call skew_case,truncated,--report slow=$(SKEW_CASES)/wide_capture_slow.txt \
	    --report fast=$(SKEW_CASES)/truncated_fast.txt,truncated_fast.txt: the report ends before its last figure)
	$(call skew_case,garbled,--report slow=$(SKEW_CASES)/garbled_slow.txt \
	    --report fast=$(SKEW_CASES)/wide_capture_fast.txt,garbled_slow.txt:4: cannot read)

# -----------------------------------------------------------------------------
# Hold buffer census
# -----------------------------------------------------------------------------

# Hold buffers of both routed levels by the stage that added them and the
# class of endpoint that they serve, with the slack before each repair
.PHONY: hold-census
hold-census: $(ROUTE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.odb
	$(PYTHON) scripts/hold_census.py --router $(LAYPNR) --threads 4 --release . \
	    --out $(BUILD)/analysis/hold_census

# -----------------------------------------------------------------------------
# Hold slack on sign-off's extraction against the router's
# -----------------------------------------------------------------------------

# The top's hold ends at FF, timed on the parasitics that sign-off's
# last whole run extracted and on the router's own extraction of the same
# database. Neither input is a prerequisite, so a missing one fails.
HOLD_EXTRACTION_DB    ?= $(ROUTE_RESULTS)/6_final.odb
HOLD_EXTRACTION_SPEF  ?= $(BUILD)/signoff/cfec_top/parasitics/FF.spef
HOLD_EXTRACTION_LIMIT ?= 30
HOLD_EXTRACTION        = $(ANALYSIS)/hold_extraction

.PHONY: hold-extraction
hold-extraction:
	mkdir -p $(HOLD_EXTRACTION)
	for input in $(HOLD_EXTRACTION_DB) $(HOLD_EXTRACTION_SPEF); do test -s $$input || { echo "missing $$input"; exit 1; }; done
	CFEC_DB=$(abspath $(HOLD_EXTRACTION_DB)) CFEC_SPEF=$(abspath $(HOLD_EXTRACTION_SPEF)) \
	    CFEC_SLACK_MAX=$(HOLD_EXTRACTION_LIMIT) CFEC_TABLE=$(abspath $(HOLD_EXTRACTION))/ends.tsv \
	    CFEC_LANE_VIEWS=$(abspath $(LANE_VIEWS)) $(call ANALYSIS_SESSION,$(FLAT_TIMEOUT)) \
	    scripts/hold_extraction.tcl > $(HOLD_EXTRACTION)/session.log 2>&1 \
	    || { tail -30 $(HOLD_EXTRACTION)/session.log; exit 1; }
	$(PYTHON) scripts/hold_extraction.py $(HOLD_EXTRACTION)/ends.tsv | tee $(HOLD_EXTRACTION)/summary.txt

# -----------------------------------------------------------------------------
# Router's extraction against sign-off's, net by net and end by end
# -----------------------------------------------------------------------------

# Each level's router extraction (6_final.spef) is compared with the
# parasitics of its last sign-off run: per net by layer and per corner, then
# per end, with each mode and corner timed once on each extraction. No input
# is a prerequisite, so a missing one fails.
EXTRACTION               = $(ANALYSIS)/extraction
EXTRACTION_LIMIT        ?= 50
EXTRACTION_LANE_ROUTER  ?= $(LANE_RESULTS)/6_final.spef
EXTRACTION_TOP_ROUTER   ?= $(ROUTE_RESULTS)/6_final.spef
EXTRACTION_LANE_SIGNOFF ?= $(BUILD)/signoff/cfec_lane/parasitics
EXTRACTION_TOP_SIGNOFF  ?= $(BUILD)/signoff/cfec_top/parasitics

# Level, routed results, router's SPEF, sign-off's parasitics folder
define extraction_level
	for input in $(2)/6_final.odb $(2)/6_final.def $(3) $(4)/SS.spef $(4)/TT.spef $(4)/FF.spef; do \
	    test -s $$input || { echo "missing $$input"; exit 1; }; done
	$(PYTHON) scripts/extraction_compare.py nets --flow $(3) --signoff $(4)/FF.spef --def $(2)/6_final.def \
	    > $(EXTRACTION)/$(1)_nets.txt
	$(PYTHON) scripts/extraction_compare.py corners router=$(3) SS=$(4)/SS.spef TT=$(4)/TT.spef FF=$(4)/FF.spef \
	    > $(EXTRACTION)/$(1)_corners.txt
	for mode in func shift; do for corner in slow fast; do \
	    for wires in router signoff; do \
	        spef=$$(if [ $$wires = router ]; then echo $(3); elif [ $$corner = slow ]; then echo $(4)/SS.spef; \
	              else echo $(4)/FF.spef; fi); \
	        CFEC_LEVEL=$(1) CFEC_MODE=$$mode CFEC_CORNER=$$corner CFEC_DB=$(abspath $(2))/6_final.odb \
	            CFEC_SPEF=$$(realpath $$spef) CFEC_LANE_VIEWS=$(abspath $(LANE_VIEWS)) \
	            CFEC_SLACK_MAX=$(EXTRACTION_LIMIT) CFEC_TABLE=$(abspath $(EXTRACTION))/$(1)_$${mode}_$${corner}_$$wires.tsv \
	            $(call ANALYSIS_SESSION,$(FLAT_TIMEOUT)) scripts/extraction_compare.tcl \
	            > $(EXTRACTION)/$(1)_$${mode}_$${corner}_$$wires.log 2>&1 \
	            || { tail -30 $(EXTRACTION)/$(1)_$${mode}_$${corner}_$$wires.log; exit 1; }; \
	    done; \
	    echo "$(1) $$mode $$corner, router's wires first, sign-off's second"; \
	    $(PYTHON) scripts/extraction_compare.py ends --flow $(EXTRACTION)/$(1)_$${mode}_$${corner}_router.tsv \
	        --signoff $(EXTRACTION)/$(1)_$${mode}_$${corner}_signoff.tsv || exit 1; \
	    grep -h ' worst ' $(EXTRACTION)/$(1)_$${mode}_$${corner}_router.log \
	        $(EXTRACTION)/$(1)_$${mode}_$${corner}_signoff.log; \
	done; done | tee $(EXTRACTION)/$(1)_ends.txt; test $${PIPESTATUS[0]} -eq 0
endef

.PHONY: extraction-compare
extraction-compare: SHELL = /bin/bash
extraction-compare:
	mkdir -p $(EXTRACTION)
	$(call extraction_level,cfec_lane,$(LANE_RESULTS),$(EXTRACTION_LANE_ROUTER),$(EXTRACTION_LANE_SIGNOFF))
	$(call extraction_level,cfec_top,$(ROUTE_RESULTS),$(EXTRACTION_TOP_ROUTER),$(EXTRACTION_TOP_SIGNOFF))
