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
  SYNTH_OUT_DIR=$(5) SYNTH_STAGES=$(5)/eq/stages SYNTH_THREADS=$(FLOW_THREADS) \
  SYNTH_EFFORT=$(SYNTH_EFFORT) gatesyn tools/synth.tcl
synthesis_version = $(shell gatesyn --version 2>&1)

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
# $(call layout,SCRIPT) with the FLOW_* variables of the stage in the
# environment. The router takes OpenROAD's Tcl.
LAYOUT_HOOKS := tools/layout_hooks.tcl
# Hooks of the reroute stage alone, so that the other stages keep their stamps
LAYOUT_ECO_HOOKS := tools/layout_eco_hooks.tcl
layout = FLOW_HOOKS=$(LAYOUT_HOOKS) laypnr -exit $(1)
layout_version = $(shell laypnr --version 2>&1)
# The router's summary lines of a routing log (overflow, tightest area,
# detailed route result) and of a trial global route
layout_route_summary      := GRT-9010|GRT-9011|DRT-9910
layout_congestion_summary := GRT-9011|Total  

# ----------------------------------------------------------------------------
# Simulation and equivalence
# ----------------------------------------------------------------------------
# $(call simulate,FILE_LIST,TOP,SEED)
simulate = poppy sim -f $(1) --top $(2) --seed $(3)
# $(call prove,JOB)
prove = eqcheck --config $(1)

# $(call prove_level,LEVEL,SOURCES,BLACK_BOXES,CLOCKS,NETLIST,STAGES,RUN_DIR[,FAULT])
# FAULT is a port and a cell that replaces its driver, for a run that must
# find the difference.
EQ_BUDGET ?= 900
prove_level = EQ_LEVEL=$(1) EQ_SOURCES="$(2)" EQ_BOXES="$(3)" EQ_CLOCKS="$(4)" \
  EQ_NETLIST=$(5) EQ_STAGES=$(6) EQ_RUN=$(7) EQ_FAULT="$(8)" \
  EQ_LIBERTY="$(EQ_LIBERTY)" EQ_CONSTANTS="$(EQ_CONSTANTS)" EQ_REMOVED_PORTS="$(EQ_REMOVED_PORTS)" \
  EQ_THREADS=$(FLOW_THREADS) EQ_BUDGET=$(EQ_BUDGET) tools/equivalence.sh

# $(call prove_step,LEVEL,GOLDEN_NETLIST,NETLIST,CLOCKS,RUN_DIR[,FAULT])
# A level's final netlist against its placed one, register by register
prove_step = EQ_LEVEL=$(1) EQ_GOLDEN_NETLIST=$(2) EQ_NETLIST=$(3) EQ_CLOCKS="$(4)" \
  EQ_RUN=$(5) EQ_FAULT="$(6)" EQ_LIBERTY="$(EQ_LIBERTY)" EQ_CONSTANTS="$(EQ_CONSTANTS)" \
  EQ_THREADS=$(FLOW_THREADS) EQ_BUDGET=$(EQ_BUDGET) tools/equivalence_step.sh
