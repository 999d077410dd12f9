# =============================================================================
# Makefile  Cunner-FEC build, test and sign-off
# =============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
BUILD   ?= build
JOBS    ?= 8
STAMPS  := $(BUILD)/stamps

include tools/tools.mk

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
TOP_LAYOUT_INPUTS  = $(wildcard flow/*.tcl flow/cfec_top/*) $(wildcard constraints/cfec_top_*.sdc)

$(eval $(call content_stamp,synth-lane,$(LANE_SOURCES) $(wildcard constraints/cfec_lane_*.sdc) tools/synth.tcl tools/tools.mk))
$(eval $(call content_stamp,synth-top,$(TOP_SOURCES) $(wildcard constraints/cfec_top_*.sdc) tools/synth.tcl tools/tools.mk))
$(eval $(call content_stamp,layout-lane,$(LANE_LAYOUT_INPUTS) tools/tools.mk))
$(eval $(call content_stamp,layout-top,$(TOP_LAYOUT_INPUTS) tools/tools.mk))

.PHONY: FORCE
FORCE:

.PHONY: all test model model-test vectors vectors-check bench early \
        check-floorplan signoff clean-signoff

all: place-lane

# -----------------------------------------------------------------------------
# Reference model and vectors
# -----------------------------------------------------------------------------

model-test:
	$(PYTHON) -m unittest discover -s model/tests -t .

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

BENCH_CHECKS ?= lock,design,bench

bench-lane:
	signoff run signoff/cfec_lane.toml --only $(BENCH_CHECKS) -j 4 --out $(BUILD)/signoff/cfec_lane.bench

bench-top:
	signoff run signoff/cfec_top.toml --only $(BENCH_CHECKS) -j 4 --out $(BUILD)/signoff/cfec_top.bench

bench: bench-lane bench-top

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

test:
	bash scripts/test.sh
