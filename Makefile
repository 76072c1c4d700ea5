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
# Extra options of the whole run, such as --record after a change that moves
# the main figures
SIGNOFF_FLAGS ?=

.PHONY: all ci ci-signoff ci-flow signoff flow-results bump-sources bump-check flat-timing flow-finish bench unit model-test signoff-quick $(addprefix signoff-quick-,$(LEVELS)) signoff-early flow-slack help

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
SIGNOFF_QUICK ?= lock,design,bench,mutants,coverage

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
	    -j $(SIGNOFF_J) --out $(SIGNOFF_OUT)/$$level.early || exit 1; \
	done

# ----------------------------------------------------------------------------
# Own checks of the finished design
# ----------------------------------------------------------------------------
# Finished levels against slack, router violations, utilization and SLVT.
flow-results:
	scripts/check_flow_results.sh signoff/pending $(LEVELS)

# Flat timing of the top with every partition's netlist and parasitics, at
# SS and FF in mode func
flat-timing:
	@mkdir -p build/flat
	@failed=0; for corner in slow fast; do \
	  FLAT_CORNER=$$corner FLAT_BUILD=build FLAT_REPORT=build/flat/$$corner.rpt \
	    $(call layout,scripts/flat_timing.tcl) > build/flat/$$corner.log 2>&1; \
	  status=$$?; grep -E "^(FAIL|flat timing)" build/flat/$$corner.log; \
	  [ $$status -eq 0 ] || { echo "flat timing $$corner failed, see build/flat/$$corner.log"; failed=1; }; \
	done; exit $$failed

# Bump feed points of the top's supplies for the drop analysis, written
# from its routed DEF into a committed file; bump-check fails when the
# routed grid no longer matches that file.
bump-sources: build/rce_top/rce_top.final.def
	$(PYTHON) scripts/bump_sources.py $< > signoff/rce_top.bumps.toml

bump-check: build/rce_top/rce_top.final.def
	@$(PYTHON) scripts/bump_sources.py $< > build/rce_top/bumps.toml
	@cmp -s build/rce_top/bumps.toml signoff/rce_top.bumps.toml || \
	  { echo "bump-check: signoff/rce_top.bumps.toml does not match the routed grid; run make bump-sources"; exit 1; }
	@echo "bump-check: the bump feed points match the routed grid"

# Every level to GDS as far as it goes: a level whose routing is listed as
# open in the pending list lets the others go on.
flow-finish:
	$(MAKE) gds-rce_slice gds-rce_sequencer
	scripts/run_or_listed.sh signoff/pending rce_top_route $(MAKE) gds-rce_top

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------
# Every level to GDS, the sign-off command on each level in turn, the
# partitions first because the top reads their views, then the own checks.
# Each level's report stays in build/signoff/LEVEL.
signoff:
	$(MAKE) gds abstract
	@status=0; \
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_J) $(SIGNOFF_FLAGS) > build/signoff-$$level.log 2>&1 || status=1; \
	  tail -n 1 build/signoff-$$level.log; \
	done; \
	$(MAKE) -k flow-results bump-check flat-timing equivalence latency reset-check netlist scan-shift x-reset || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Placed slack of every level, held to the pending list.
flow-slack: place
	scripts/check_flow_slack.sh signoff/pending $(LEVELS)

# The RTL groups of the three levels (bench, mutants and line and branch
# coverage) run side by side on 9 threads, and beside them the flow and the
# own checks, one after another, on 6.
ci: model-test
	@mkdir -p $(SIGNOFF_OUT)
	$(MAKE) -j 2 ci-signoff ci-flow

ci-signoff:
	$(MAKE) -j 3 signoff-quick SIGNOFF_J=3

# The flow's steps run one after another (-j1), since some read what an
# earlier one writes.
ci-flow:
	$(MAKE) -j1 place check-floorplan flow-slack signoff-early FLOW_THREADS=6 SIGNOFF_J=2
	$(MAKE) -j1 flow-finish FLOW_THREADS=6
	$(MAKE) -j1 flow-results bump-check equivalence latency reset-check netlist scan-shift x-reset

help:
	@echo "targets: ci bench unit model model-test synth floorplan place abstract handoff pictures"
	@echo "         check-floorplan signoff-quick signoff-early equivalence latency reset-check"
	@echo "         scan-shift x-reset scan-shift-fault x-reset-fault"
