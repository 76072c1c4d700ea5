# ============================================================================
# Makefile             Sequencer unit benches
# ============================================================================

ROOT    := $(abspath ../..)
BUILD   ?= $(ROOT)/build/seq_dev
LANES   ?= 16
SEED    ?= 1
TESTS   := workload park broken duplicate disarm backpressure missing_last rules random race random_errors disarm_race

# The four-state simulator's command line
-include $(ROOT)/tools/tools.mk

RTL     := $(addprefix $(ROOT)/, \
             rtl/rce_pkg.sv \
             rtl/lib/rce_clock_gate.sv \
             rtl/lib/rce_ram_256x64.sv \
             rtl/lib/rce_ram_32x46.sv \
             rtl/lib/rce_rf_64x64.sv) \
           $(wildcard $(ROOT)/rtl/sequencer/*.sv) \
           $(ROOT)/rtl/rce_sequencer.sv
MODELS  := $(addprefix $(ROOT)/models/, \
             ICGx1_ASAP7_75t_R.sv fakeram_256x64.sv fakeram_32x46.sv fakeregfile_64x64.sv)
BENCH   := tb_slice_model.sv tb_sequencer.sv
OBJ     := $(BUILD)/obj_lanes$(LANES)
SIM_DIR := $(BUILD)/sim_lanes$(LANES)

.PHONY: all lint build sim $(TESTS) $(addprefix sim-,$(TESTS))

all: lint $(TESTS)

# ----------------------------------------------------------------------------
# Two-state runs
# ----------------------------------------------------------------------------
lint:
	verilator --lint-only -Wall --top-module rce_sequencer lint.vlt $(RTL) $(MODELS)

build: $(OBJ)/tb_sequencer

$(OBJ)/tb_sequencer: $(RTL) $(MODELS) $(BENCH) tb_sequencer_tests.svh
	mkdir -p $(OBJ)
	verilator --binary --timing --assert --timescale 1ns/1ps -j 2 \
	  -DRCE_LANES=$(LANES) --top-module tb_sequencer -Mdir $(OBJ) -I. \
	  $(RTL) $(MODELS) $(BENCH) -o tb_sequencer

$(TESTS): $(OBJ)/tb_sequencer
	$(OBJ)/tb_sequencer +test=$@ +seed=$(SEED) > $(OBJ)/$@.log 2>&1 || (tail -20 $(OBJ)/$@.log; false)
	grep -E "^(FIGURE|RESULT|TEST)" $(OBJ)/$@.log

# ----------------------------------------------------------------------------
# Four-state runs
# ----------------------------------------------------------------------------
sim: $(addprefix sim-,$(TESTS))

$(SIM_DIR)/files.f: $(RTL) $(MODELS) $(BENCH) tb_sequencer_tests.svh
	mkdir -p $(SIM_DIR)
	printf '%s\n' --timescale 1ns/1ps -DRCE_LANES=$(LANES) -I$(CURDIR) \
	  $(RTL) $(MODELS) $(addprefix $(CURDIR)/,$(BENCH)) > $@

$(addprefix sim-,$(TESTS)): sim-%: $(SIM_DIR)/files.f
	@test -n '$(simulate)' || (echo "no simulator command: tools/tools.mk is missing"; false)
	cd $(SIM_DIR) && $(call simulate,files.f,tb_sequencer,$(SEED)) +test=$* +seed=$(SEED) \
	  > $*.log 2>&1 || (tail -20 $(SIM_DIR)/$*.log; false)
	grep -E "^(FIGURE|RESULT|TEST)" $(SIM_DIR)/$*.log
