# ============================================================================
# Makefile : build, test and sign-off entry points
# ============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
LEVELS  := rfbe_deflate rfbe_chip

.PHONY: all cases model-test unit bench ci signoff signoff-release clean

all: cases model-test bench

# ---------------------------------------------------------------- test inputs
cases:
	$(PYTHON) tests/cases/gen_workload.py
	$(PYTHON) tests/cases/gen_bench.py

# ---------------------------------------------------------------- model
model-test:
	$(PYTHON) -m unittest discover -s tests/model -t .

# ---------------------------------------------------------------- benches
bench:
	bash tb/run_bench.sh

# ---------------------------------------------------------------- implementation
-include flow/flow.mk
-include flow/gds.mk
-include flow/own.mk
-include flow/pads.mk
-include flow/unit_cells.mk
-include flow/handoff.mk
-include flow/fill_effect.mk
-include flow/timing_split.mk

# ---------------------------------------------------------------- continuous integration
ci:
	bash scripts/ci.sh

# ---------------------------------------------------------------- sign-off of both levels
# Hours long: every level to GDS, the sign-off command and the own checks
signoff:
	bash scripts/signoff.sh

# The release runs of both levels, one at a time, after make signoff
signoff-release:
	bash scripts/signoff_release.sh

# ---------------------------------------------------------------- scan and reset simulations
-include tests/scan/scan.mk
