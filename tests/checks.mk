# ============================================================================
# checks.mk            Latency, turnaround and four-state reset checks
# ============================================================================

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

ifndef TOOLS_MK_INCLUDED
include $(CHECKS_ROOT)/tools/tools.mk
endif

CHECKS_BUILD     ?= $(CHECKS_ROOT)/build/checks
CHECKS_SEED      ?= 1
LATENCY_LIMIT    ?= 12
TURNAROUND_LIMIT ?= 5
SUM_ERROR        ?= 0
X_INPUT          ?= none

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# Packages first, so that every tool sees them before their users
CHECKS_SOURCES := $(CHECKS_ROOT)/rtl/rce_pkg.sv \
                  $(sort $(wildcard $(CHECKS_ROOT)/rtl/lib/*.sv)) \
                  $(sort $(wildcard $(CHECKS_ROOT)/rtl/slice/*.sv)) \
                  $(CHECKS_ROOT)/rtl/rce_slice.sv \
                  $(sort $(wildcard $(CHECKS_ROOT)/rtl/sequencer/*.sv)) \
                  $(CHECKS_ROOT)/rtl/rce_sequencer.sv \
                  $(sort $(wildcard $(CHECKS_ROOT)/rtl/top/*.sv)) \
                  $(CHECKS_ROOT)/rtl/rce_top.sv \
                  $(CHECKS_ROOT)/models/td_sensor_stim.sv \
                  $(filter-out %/td_sensor_stim.sv,$(sort $(wildcard $(CHECKS_ROOT)/models/*.sv)))

LATENCY_BENCH := $(CHECKS_ROOT)/tests/latency/tb_latency.sv
RESET_BENCH   := $(CHECKS_ROOT)/tests/reset/tb_reset.sv

.PHONY: latency latency-lanes16 latency-lanes8 reset-check
.PRECIOUS: $(CHECKS_BUILD)/latency_lanes%/sources.f

# ----------------------------------------------------------------------------
# Latency and turnaround, at 16 and 8 lanes
# ----------------------------------------------------------------------------
latency: latency-lanes16 latency-lanes8

$(CHECKS_BUILD)/latency_lanes%/sources.f: $(CHECKS_SOURCES) $(LATENCY_BENCH)
	@mkdir -p $(@D)
	@printf '%s\n' $(CHECKS_SOURCES) $(LATENCY_BENCH) > $@

$(CHECKS_BUILD)/latency_lanes%/obj/tb_latency: $(CHECKS_BUILD)/latency_lanes%/sources.f
	verilator --binary --timing --assert --timescale 1ns/1ps -j 2 -DRCE_LANES=$* \
	  --top-module tb_latency -Mdir $(@D) -f $< -o tb_latency > $(<D)/verilator_build.log 2>&1 \
	  || (tail -20 $(<D)/verilator_build.log; false)

# Both runs go ahead before the result is judged, so that a failure in one
# still shows the figures of the other.
LATENCY_PLUSARGS := +latency_limit=$(LATENCY_LIMIT) +turnaround_limit=$(TURNAROUND_LIMIT) \
                    +sum_error=$(SUM_ERROR)

latency-lanes16 latency-lanes8: latency-lanes%: $(CHECKS_BUILD)/latency_lanes%/obj/tb_latency \
  $(CHECKS_BUILD)/latency_lanes%/sources.f
	@cd $(CHECKS_BUILD)/latency_lanes$* && \
	  printf '%s\n' +define+RCE_LANES=$* -f sources.f $(LATENCY_PLUSARGS) > arguments.f
	@cd $(CHECKS_BUILD)/latency_lanes$* && \
	  ./obj/tb_latency $(LATENCY_PLUSARGS) > verilator.log 2>&1; echo $$? > verilator.status
	@cd $(CHECKS_BUILD)/latency_lanes$* && \
	  $(call simulate,arguments.f,tb_latency,$(CHECKS_SEED)) > simulator.log 2>&1; echo $$? > simulator.status
	@cd $(CHECKS_BUILD)/latency_lanes$* && for run in verilator simulator; do \
	  echo "== latency at LANES=$*, $$run, exit $$(cat $$run.status)"; \
	  grep -E '^(INFO|FIGURE|RESULT|LATENCY FAIL)' $$run.log; \
	done
	@cd $(CHECKS_BUILD)/latency_lanes$* && \
	  grep -qx 0 verilator.status && grep -q '^RESULT latency PASS' verilator.log && \
	  grep -qx 0 simulator.status && grep -q '^RESULT latency PASS' simulator.log

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------
reset-check: $(CHECKS_SOURCES) $(RESET_BENCH)
	@mkdir -p $(CHECKS_BUILD)/reset
	@cd $(CHECKS_BUILD)/reset && \
	  printf '%s\n' $(CHECKS_SOURCES) $(RESET_BENCH) +x_input=$(X_INPUT) > arguments.f
	@cd $(CHECKS_BUILD)/reset && \
	  $(call simulate,arguments.f,tb_reset,$(CHECKS_SEED)) > simulator.log 2>&1; echo $$? > simulator.status
	@cd $(CHECKS_BUILD)/reset && \
	  echo "== four-state reset, exit $$(cat simulator.status)" && \
	  grep -E '^(INFO|FIGURE|RESULT|RESET FAIL)' simulator.log; \
	  grep -qx 0 simulator.status && grep -q '^RESULT reset PASS' simulator.log
