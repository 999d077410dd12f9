# =============================================================================
# Makefile  Cunner-FEC build, test and sign-off
# =============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
BUILD   ?= build
JOBS    ?= 8
STAMPS  := $(BUILD)/stamps

include tools/tools.mk
include tools/checks.mk
include tools/route.mk
include tools/analysis.mk
include tools/gate.mk

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stage depends on a stamp that is rewritten only when the content of its
# inputs changes, because a fresh checkout gives every file a new date.
define content_stamp
$(STAMPS)/$(1): FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(sort $(2)) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; echo "inputs of $(1) changed"; fi
endef

LANE_LAYOUT_INPUTS = $(wildcard flow/*.tcl flow/cfec_lane/*) $(wildcard constraints/cfec_lane_*.sdc)
# The top's clock tree, routing, ECO and final stages have stamps of their own.
TOP_LAYOUT_INPUTS  = $(filter-out flow/cfec_top/clock_tree% flow/cfec_top/route% flow/cfec_top/eco% \
                                  flow/cfec_top/final% \
                                  constraints/cfec_top_views.sdc, \
                       $(wildcard flow/*.tcl flow/cfec_top/*) $(wildcard constraints/cfec_top_*.sdc))

$(eval $(call content_stamp,synth-lane,$(LANE_SOURCES) $(wildcard constraints/cfec_lane_*.sdc) tools/synth.tcl tools/tools.mk))
$(eval $(call content_stamp,synth-top,$(TOP_SOURCES) $(wildcard constraints/cfec_top_*.sdc) tools/synth.tcl tools/tools.mk))
$(eval $(call content_stamp,layout-lane,$(LANE_LAYOUT_INPUTS) tools/tools.mk))
$(eval $(call content_stamp,layout-top,$(TOP_LAYOUT_INPUTS) tools/tools.mk))

# The top that the release ships. Hand-off views, flat timing, skew reports
# and the scan shift check read it.
SHIP_FINAL = $(TOP_FINAL)

.PHONY: FORCE
FORCE:

.PHONY: all test picture-lane model model-test vectors vectors-check bench early \
        check-floorplan

.DEFAULT_GOAL := all
all: handoff

# -----------------------------------------------------------------------------
# Reference model and vectors
# -----------------------------------------------------------------------------

model-test:
	$(PYTHON) -m unittest discover -s model/tests

vectors:
	$(PYTHON) model/gen_vectors.py

vectors-check:
	$(PYTHON) model/gen_vectors.py --check

# Protocol and retry pipeline models, outside CI
model:
	bash model/murphi/run.sh

# -----------------------------------------------------------------------------
# Sign-off runs
# -----------------------------------------------------------------------------

BENCH_CHECKS ?= lock,design,bench,coverage,mutants

bench-lane:
	signoff run signoff/cfec_lane.toml --only $(BENCH_CHECKS) -j 4 --out $(BUILD)/signoff/cfec_lane.bench

# The top's second design file holds the runs of REPLAY_FORCE and
# REPLAY_TIMEOUT 0, because a bench holds twelve runs at most. Coverage and
# mutants count them as an extra bench in the first call.
RUNS_BENCH_CHECKS ?= lock,design,bench

bench-top:
	signoff run signoff/cfec_top.toml --only $(BENCH_CHECKS) -j 4 --out $(BUILD)/signoff/cfec_top.bench
	signoff run signoff/cfec_top.toml -D bench=cfec_top_runs --only $(RUNS_BENCH_CHECKS) -j 4 \
	    --out $(BUILD)/signoff/cfec_top.bench_runs

bench: bench-lane bench-top

# Whole sign-off runs, the lane's first, since the top reads its views. Each
# run's figures go to runs/signoff.csv, and make fails if either run does.
SIGNOFF_JOBS ?= 8

signoff-lane: $(LANE_SYNTH)/cfec_lane.v $(LANE_RESULTS)/6_final.def $(LANE_RESULTS)/6_final.gds
	signoff run signoff/cfec_lane.toml -j $(SIGNOFF_JOBS) --record

signoff-top: $(TOP_SYNTH)/cfec_top.v $(TOP_FINAL)/views.done $(LANE_HANDOFF)
	signoff run signoff/cfec_top.toml -j $(SIGNOFF_JOBS) --record

# Both levels' whole sign-off runs, then the project's own checks, which
# read the routed databases, the views and the lane's bench logs of the run
signoff: $(TOP_SYNTH)/cfec_top.v $(TOP_FINAL)/views.done $(LANE_HANDOFF)
	status=0; \
	$(MAKE) --no-print-directory signoff-lane || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

# Power of the sustained workload at SS and FF, for the integration notes
power-corners: $(TOP_SYNTH)/cfec_top.v $(TOP_FINAL)/views.done $(LANE_HANDOFF)
	for level in cfec_lane cfec_top; do \
	    for corner in ss ff; do \
	        signoff run signoff/$${level}_power_$$corner.toml --only power -j $(SIGNOFF_JOBS) \
	            --out $(BUILD)/signoff/$${level}_power_$$corner || exit 1; \
	    done; \
	done

.PHONY: signoff signoff-lane signoff-top power-corners

# -----------------------------------------------------------------------------
# Layout pictures
# -----------------------------------------------------------------------------

CELL_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
            asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)

# Generated by scripts/unit_map.py from the placed lane
doc/images/cfec_lane_placed.png: $(BUILD)/cfec_lane/placed.def scripts/unit_map.py
	mkdir -p $(@D)
	$(PYTHON) scripts/unit_map.py $< $@ $(addprefix --lef ,$(CELL_LEFS)) --scale 7

# Generated by scripts/gds_picture.py from the routed lane's GDS, M3 to M6,
# with the spare cells marked in yellow from the routed DEF
doc/images/cfec_lane_routed.png: $(LANE_RESULTS)/6_final.gds $(LANE_RESULTS)/6_final.def scripts/gds_picture.py
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/gds_picture.py $< $@ --width 1000 --layers 30/0 40/0 50/0 60/0 \
	    --mark $(LANE_RESULTS)/6_final.def --mark-size 0.6

picture-lane: doc/images/cfec_lane_placed.png doc/images/cfec_lane_routed.png

# Generated by scripts/gds_picture.py from the shipped top's merged GDS, M4 to M7,
# with the spare cells marked in yellow from its DEF
doc/images/cfec_top_routed.png: $(SHIP_FINAL)/cfec_top.gds $(SHIP_FINAL)/cfec_top.def scripts/gds_picture.py
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/gds_picture.py $< $@ --width 1400 --layers 40/0 50/0 60/0 70/0 \
	    --mark $(SHIP_FINAL)/cfec_top.def

picture-top: doc/images/cfec_top_routed.png

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# Both levels' views as chip integration takes them, built from the routed
# databases: GDS, LEF, Liberty and SPEF at each corner, netlist, and the SDC
# of both modes. The kit has one set of extraction rules, so the lane's
# parasitics serve every corner. The kit ships the SRAM without a layout:
# the top's GDS gets its pins and outline from the SRAM's LEF, written by
# scripts/sram_layout.py.
HANDOFF         = $(BUILD)/handoff
HANDOFF_CORNERS = slow typical fast
HANDOFF_LANE    = $(addprefix $(HANDOFF)/cfec_lane/cfec_lane,.gds .lef .v _func.sdc _shift.sdc \
                    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))
HANDOFF_TOP     = $(addprefix $(HANDOFF)/cfec_top/cfec_top,.gds .lef .v _func.sdc _shift.sdc \
                    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))
SRAM_LEF        = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef

$(HANDOFF)/cfec_lane/cfec_lane_%.spef: $(LANE_VIEWS)/cfec_lane.spef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/cfec_lane/%: $(LANE_VIEWS)/%
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/cfec_top/cfec_top.gds: $(SHIP_FINAL)/views.done scripts/sram_layout.py
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/sram_layout.py --lef $(SRAM_LEF) --macro fakeram7_64x256 \
	    --gds-in $(SHIP_FINAL)/cfec_top.gds --gds-out $@

$(HANDOFF)/cfec_top/%: $(SHIP_FINAL)/views.done
	mkdir -p $(@D)
	cp $(SHIP_FINAL)/$* $@

$(HANDOFF)/MANIFEST: $(HANDOFF_LANE) $(HANDOFF_TOP)
	{ echo "commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- . ':!build' || echo ' with local changes')"; \
	  cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$^); } > $@.new
	mv $@.new $@

.PHONY: handoff
handoff: $(HANDOFF)/MANIFEST
	@cat $<

# -----------------------------------------------------------------------------
# Integration tables
# -----------------------------------------------------------------------------

# Generated by scripts/pin_map.py from the routed top's LEF, and included in
# the integration notes
doc/pin_map.rst: scripts/pin_map.py
	{ echo '.. Generated by scripts/pin_map.py from the routed top'"'"'s LEF (make pin-map).'; echo; \
	  $(PYTHON) scripts/pin_map.py $(SHIP_FINAL)/cfec_top.lef; } > $@.new
	mv $@.new $@

# The feed points in the top's sign-off configuration must be those that
# scripts/bump_sources.py finds on the routed top's straps. Neither rule
# starts a layout stage: a missing LEF fails.
BUMP_CONFIG ?= signoff/cfec_top.toml

check-bump-sources:
	mkdir -p $(BUILD)/checks
	$(PYTHON) scripts/bump_sources.py $(SHIP_FINAL)/cfec_top.lef > $(BUILD)/checks/bump_sources.toml
	while read -r line; do \
	    grep -q -x -F -- "$$line" $(BUMP_CONFIG) \
	        || { echo "FAIL bump-sources: $(BUMP_CONFIG) lacks $${line%% =*} as found on the straps"; exit 1; }; \
	done < $(BUILD)/checks/bump_sources.toml
	@echo "PASS bump-sources: $$(grep -o '"M9"' $(BUILD)/checks/bump_sources.toml | wc -l) feed points as configured"

# A configuration whose VDD points stand one strap pitch off must fail.
check-bump-sources-cases:
	! $(MAKE) --no-print-directory check-bump-sources BUMP_CONFIG=tests/cases/bump_sources/shifted.toml
	@echo "PASS bump-sources-cases: the shifted feed points fail"

.PHONY: pin-map check-bump-sources check-bump-sources-cases
pin-map: doc/pin_map.rst

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# CI's sequence, and the project's checks that make signoff runs
test:
	bash scripts/test.sh

checks:
	bash scripts/checks.sh

.PHONY: checks
