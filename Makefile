# ============================================================================
# Makefile             Build, checks and sign-off of the combiner
# ============================================================================

SHELL  := /bin/bash
LEVELS := rce_slice rce_sequencer rce_top
PYTHON ?= python3

include tools/tools.mk
include flow/flow.mk
include tests/checks.mk
include tests/dft.mk
-include model/murphi/model.mk

SIGNOFF     ?= signoff
SIGNOFF_OUT ?= build/signoff-ci
SIGNOFF_J   ?= 8

.PHONY: all ci bench unit model-test signoff-quick $(addprefix signoff-quick-,$(LEVELS)) signoff-early flow-slack help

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
# Quick groups of every level, each into a folder of its own. The three
# levels build the same bench, so they run side by side.
SIGNOFF_QUICK ?= lock,design,bench,mutants

signoff-quick: $(addprefix signoff-quick-,$(LEVELS))

$(addprefix signoff-quick-,$(LEVELS)): signoff-quick-%:
	$(SIGNOFF) run signoff/$*.toml --only $(SIGNOFF_QUICK) -j $(SIGNOFF_J) \
	  --out $(SIGNOFF_OUT)/$*.quick > $(SIGNOFF_OUT)/$*.quick.log 2>&1 || \
	  { tail -n 30 $(SIGNOFF_OUT)/$*.quick.log; exit 1; }
	@grep -E "^(PASS|FAIL|ERROR|OPEN|N/A) |^SIGNOFF" $(SIGNOFF_OUT)/$*.quick.log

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

# The sign-off groups of the three levels run side by side, then the flow
# and the own checks one after another.
ci: model-test
	@mkdir -p $(SIGNOFF_OUT)
	$(MAKE) -j 3 signoff-quick SIGNOFF_J=4
	$(MAKE) place check-floorplan flow-slack signoff-early equivalence latency reset-check \
	  scan-shift x-reset

help:
	@echo "targets: ci bench unit model model-test synth floorplan place abstract pictures"
	@echo "         check-floorplan signoff-quick signoff-early equivalence latency reset-check"
	@echo "         scan-shift x-reset scan-shift-fault x-reset-fault"
