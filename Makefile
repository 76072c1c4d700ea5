# ============================================================================
# Makefile             Build, checks and sign-off of the combiner
# ============================================================================

SHELL  := /bin/bash
LEVELS := rce_slice rce_sequencer rce_top
PYTHON ?= python3

include tools/tools.mk
include flow/flow.mk
include tests/checks.mk
-include model/murphi/model.mk

SIGNOFF     ?= signoff
SIGNOFF_OUT ?= build/signoff-ci
SIGNOFF_J   ?= 8

.PHONY: all ci bench unit model-test signoff-quick signoff-early flow-slack help

all: place

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
bench:
	tests/run_bench.sh

unit:
	$(PYTHON) tests/slice/lane_check.py
	$(PYTHON) tests/slice/slice_check.py --lanes 16
	$(MAKE) -C tests/sequencer

model-test:
	$(PYTHON) tests/model/test_model.py

# ----------------------------------------------------------------------------
# Sign-off command
# ----------------------------------------------------------------------------
# Quick groups of every level, each into a folder of its own.
signoff-quick:
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench -j $(SIGNOFF_J) \
	    --out $(SIGNOFF_OUT)/$$level.quick || exit 1; \
	done

# Constraints and taps on each placed level.
signoff-early: place
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --early build/$$level/$$level.placed.def \
	    -j $(SIGNOFF_J) || exit 1; \
	done

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Placed slack of every level, held to the pending list.
flow-slack: place
	scripts/check_flow_slack.sh signoff/pending $(LEVELS)

ci: model-test signoff-quick place check-floorplan flow-slack signoff-early equivalence latency reset-check

help:
	@echo "targets: ci bench unit model model-test synth floorplan place abstract pictures"
	@echo "         check-floorplan signoff-quick signoff-early equivalence latency reset-check"
