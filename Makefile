# =============================================================================
# Makefile  Cunner-FEC build, test and sign-off
# =============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
BUILD   ?= build
JOBS    ?= 8

include tools/tools.mk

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
