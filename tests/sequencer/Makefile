# ============================================================================
# Makefile             Sequencer unit benches
# ============================================================================

ROOT    := $(abspath ../..)
BUILD   ?= $(ROOT)/build/seq_dev
LANES   ?= 16
TESTS   := workload park broken duplicate disarm backpressure missing_last rules random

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

.PHONY: all lint build $(TESTS)

all: lint $(TESTS)

lint:
	verilator --lint-only -Wall --top-module rce_sequencer lint.vlt $(RTL) $(MODELS)

build: $(OBJ)/tb_sequencer

$(OBJ)/tb_sequencer: $(RTL) $(MODELS) $(BENCH) tb_sequencer_tests.svh
	verilator --binary --timing --assert --timescale 1ns/1ps -j 2 \
	  -DRCE_LANES=$(LANES) --top-module tb_sequencer -Mdir $(OBJ) -I. \
	  $(RTL) $(MODELS) $(BENCH) -o tb_sequencer

$(TESTS): $(OBJ)/tb_sequencer
	$(OBJ)/tb_sequencer +test=$@ > $(OBJ)/$@.log 2>&1 || (tail -20 $(OBJ)/$@.log; false)
	grep -E "^(FIGURE|RESULT|TEST)" $(OBJ)/$@.log
