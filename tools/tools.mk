# ============================================================================
# tools.mk             Command lines of the team's EDA tools
# ============================================================================

TOOLS_MK_INCLUDED := 1

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(call synthesize,LEVEL,SOURCES,BLACK_BOXES,SDC,OUT_DIR)
SYNTH_EFFORT ?= high
synthesize = SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_BLACKBOXES="$(3)" SYNTH_SDC=$(4) \
  SYNTH_OUT_DIR=$(5) SYNTH_THREADS=$(FLOW_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
  gatesyn tools/synth.tcl
synthesis_version = $(shell gatesyn --version 2>&1)

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
# $(call layout,SCRIPT) with the FLOW_* variables of the stage in the
# environment. The router takes OpenROAD's Tcl.
layout = laypnr -exit $(1)
layout_version = $(shell laypnr --version 2>&1)

# ----------------------------------------------------------------------------
# Simulation and equivalence
# ----------------------------------------------------------------------------
# $(call simulate,FILE_LIST,TOP,SEED)
simulate = poppy sim -f $(1) --top $(2) --seed $(3)
# $(call prove,JOB)
prove = eqcheck --config $(1)
