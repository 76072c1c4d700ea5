# ============================================================================
# dft.mk               Scan shift and four-state reset simulations
# ============================================================================

DFT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

ifndef DFT_TOOLS_MK_INCLUDED
include $(DFT_ROOT)/tools/dft_tools.mk
endif

DFT_BUILD   ?= $(DFT_ROOT)/build/dft_dev
DFT_THREADS ?= 3
DFT_SEED    ?= 1
DFT_TIMEOUT ?= 900
DFT_KIT     ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell
DFT_LEVELS  := rce_slice rce_sequencer rce_top
DFT_PYTHON  := python3 -B

DFT_SCAN    := $(DFT_ROOT)/tests/scan
DFT_XRESET  := $(DFT_ROOT)/tests/xreset
DFT_CELLS   := $(DFT_BUILD)/cells/asap7_cells.v

# ----------------------------------------------------------------------------
# Netlists, models and RTL by level
# ----------------------------------------------------------------------------
# The placed netlists are read where the flow leaves them and never remade
# here, so that a missing one fails the check instead of starting placement.
DFT_NETLISTS ?= $(DFT_ROOT)/build
dft_netlist   = $(DFT_NETLISTS)/$(1)/$(1).placed.v

DFT_LINK_rce_slice     :=
DFT_LINK_rce_sequencer :=
DFT_LINK_rce_top       := $(call dft_netlist,rce_slice) $(call dft_netlist,rce_sequencer)

DFT_CLOCKS_rce_slice     := clk
DFT_CLOCKS_rce_sequencer := clk
DFT_CLOCKS_rce_top       := clk pclk sns_clk

DFT_MODELS_rce_slice     := $(DFT_ROOT)/models/fakeregfile_128x64.sv
DFT_MODELS_rce_sequencer := $(DFT_ROOT)/models/fakeram_256x64.sv $(DFT_ROOT)/models/fakeram_32x46.sv \
                            $(DFT_ROOT)/models/fakeregfile_64x64.sv
DFT_MODELS_rce_top       := $(DFT_ROOT)/models/td_sensor_stim.sv $(DFT_ROOT)/models/td_sensor.sv \
                            $(DFT_MODELS_rce_slice) $(DFT_MODELS_rce_sequencer)

DFT_RTL_COMMON        := $(DFT_ROOT)/rtl/rce_pkg.sv $(sort $(wildcard $(DFT_ROOT)/rtl/lib/*.sv)) \
                         $(DFT_ROOT)/models/ICGx1_ASAP7_75t_R.sv
DFT_RTL_SLICE         := $(sort $(wildcard $(DFT_ROOT)/rtl/slice/*.sv)) $(DFT_ROOT)/rtl/rce_slice.sv
DFT_RTL_SEQUENCER     := $(sort $(wildcard $(DFT_ROOT)/rtl/sequencer/*.sv)) $(DFT_ROOT)/rtl/rce_sequencer.sv
DFT_RTL_rce_slice     := $(DFT_RTL_COMMON) $(DFT_RTL_SLICE)
DFT_RTL_rce_sequencer := $(DFT_RTL_COMMON) $(DFT_RTL_SEQUENCER)
DFT_RTL_rce_top       := $(DFT_RTL_COMMON) $(DFT_RTL_SLICE) $(DFT_RTL_SEQUENCER) \
                         $(sort $(wildcard $(DFT_ROOT)/rtl/top/*.sv)) $(DFT_ROOT)/rtl/rce_top.sv

DFT_BENCH_rce_slice     := $(DFT_XRESET)/tb_xreset_slice.sv
DFT_BENCH_rce_sequencer := $(DFT_XRESET)/tb_xreset_sequencer.sv
DFT_BENCH_rce_top       := $(DFT_XRESET)/tb_xreset_top.sv

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
$(DFT_CELLS): $(DFT_SCAN)/cell_library.py
	@$(DFT_PYTHON) $< $(DFT_KIT) $@

# ----------------------------------------------------------------------------
# One run of each check
# ----------------------------------------------------------------------------
# Fails when a netlist is missing.
# $(call dft_require,FILES)
dft_require = for file in $(1); do \
    test -f $$file || { echo "$$file is missing, see make netlist-$$(basename $$(dirname $$file))"; exit 1; }; \
  done

# Chains traced from the netlist, every chain shifted, and the verdict
# $(call dft_scan,LEVEL,NETLIST,LINKED_NETLISTS,RUN_DIR)
dft_scan = ( mkdir -p $(4) && cd $(4) && rm -f chains.sv simulator.log simulator.status && \
  $(call dft_require,$(2) $(3)) && \
  { $(DFT_PYTHON) $(DFT_SCAN)/scan_chains.py $(2) --top $(1) $(if $(3),--link $(3)) --clocks $(DFT_CLOCKS_$(1)) \
      --report chains.txt --package chains.sv > chains.log 2>&1 || { grep -E '^error|scan_chains' chains.log; exit 1; }; } && \
  grep -E '^(chains|chain |clock gates|blocks)' chains.txt && \
  printf '%s\n' $(DFT_CELLS) $(DFT_MODELS_$(1)) $(3) $(2) chains.sv $(DFT_SCAN)/tb_scan.sv > sources.f && \
  start=$$(date +%s) && \
  { timeout $(DFT_TIMEOUT) $(call simulate_netlist,sources.f,tb_scan,$(DFT_SEED),$(DFT_THREADS)) \
      > simulator.log 2>&1; echo $$? > simulator.status; } && \
  echo "simulated in $$(( $$(date +%s) - start )) s, exit $$(cat simulator.status)" && \
  grep -E '^SCAN MISMATCH|: error:' simulator.log | head -n 6; \
  $(DFT_PYTHON) $(DFT_SCAN)/scan_summary.py chains.txt simulator.log simulator.status > summary.txt; \
  verdict=$$?; cat summary.txt; exit $$verdict )

# Control outputs after the resets from X
# $(call dft_xreset,LEVEL,SOURCES,SIMULATE,RUN_DIR,PLUSARGS)
dft_xreset = ( mkdir -p $(4) && cd $(4) && rm -f simulator.log simulator.status && \
  $(call dft_require,$(filter %.placed.v %_fault.v,$(2))) && \
  printf '%s\n' $(2) $(DFT_BENCH_$(1)) $(5) > sources.f && \
  start=$$(date +%s) && \
  { timeout $(DFT_TIMEOUT) $(call $(3),sources.f,$(basename $(notdir $(DFT_BENCH_$(1)))),$(DFT_SEED),$(DFT_THREADS)) \
      > simulator.log 2>&1; echo $$? > simulator.status; } && \
  echo "== $(notdir $(4)): simulated in $$(( $$(date +%s) - start )) s, exit $$(cat simulator.status)" && \
  grep -E '^(INFO|RESULT|XRESET FAIL)|: error:' simulator.log | head -n 12; \
  grep -qx 0 simulator.status && grep -q '^RESULT xreset PASS' simulator.log && \
  grep -Eq 'checked on [1-9][0-9]* clk' simulator.log )

.PHONY: scan-shift x-reset scan-shift-fault x-reset-fault

# ----------------------------------------------------------------------------
# Targets by level
# ----------------------------------------------------------------------------
define dft_level_rules
.PHONY: scan-shift-$(1) x-reset-$(1) x-reset-$(1)-rtl x-reset-$(1)-netlist

scan-shift-$(1): $$(DFT_CELLS)
	@echo "== scan shift of $(1)"
	@$$(call dft_scan,$(1),$$(call dft_netlist,$(1)),$$(DFT_LINK_$(1)),$$(DFT_BUILD)/scan/$(1))

x-reset-$(1): x-reset-$(1)-rtl x-reset-$(1)-netlist

x-reset-$(1)-rtl:
	@$$(call dft_xreset,$(1),$$(DFT_RTL_$(1)) $$(DFT_MODELS_$(1)),simulate_rtl,$$(DFT_BUILD)/xreset/$(1)_rtl)

x-reset-$(1)-netlist: $$(DFT_CELLS)
	@$$(call dft_xreset,$(1),$$(DFT_CELLS) $$(DFT_ROOT)/rtl/rce_pkg.sv $$(DFT_MODELS_$(1)) \
	  $$(DFT_LINK_$(1)) $$(call dft_netlist,$(1)),simulate_netlist,$$(DFT_BUILD)/xreset/$(1)_netlist)
endef

$(foreach level,$(DFT_LEVELS),$(eval $(call dft_level_rules,$(level))))

scan-shift: $(foreach level,$(DFT_LEVELS),scan-shift-$(level))
x-reset:    $(foreach level,$(DFT_LEVELS),x-reset-$(level))

# ----------------------------------------------------------------------------
# Fault runs
# ----------------------------------------------------------------------------
# Each run takes a copy of the slice netlist with one fault, or forces an X
# in the top's RTL, and passes only when the check fails for that fault.
DFT_FAULT       := $(DFT_BUILD)/fault
DFT_FAULT_CHAIN := 3

$(DFT_FAULT)/rce_slice_%_fault.v: $(DFT_SCAN)/netlist_fault.py
	@$(call dft_require,$(call dft_netlist,rce_slice))
	@mkdir -p $(@D)
	@$(DFT_PYTHON) $< $(call dft_netlist,rce_slice) $@ --top rce_slice --fault $* \
	  --chain $(DFT_FAULT_CHAIN) --port h_ready > $@.txt && cat $@.txt

# A broken link leaves a flop on no chain, which the trace rejects.
scan-shift-fault: $(DFT_CELLS) $(foreach fault,link scan-enable clock-gate,$(DFT_FAULT)/rce_slice_$(fault)_fault.v)
	@echo "== scan shift of rce_slice, one chain link broken"
	@if $(call dft_scan,rce_slice,$(DFT_FAULT)/rce_slice_link_fault.v,,$(DFT_FAULT)/scan_link); then \
	  echo "FAULT MISSED: link"; exit 1; fi
	@grep -q '^error 1 scan flops on no chain' $(DFT_FAULT)/scan_link/chains.txt
	@echo "== scan shift of rce_slice, one scan flop with scan_en tied to 0"
	@if $(call dft_scan,rce_slice,$(DFT_FAULT)/rce_slice_scan-enable_fault.v,,$(DFT_FAULT)/scan_enable); then \
	  echo "FAULT MISSED: scan-enable"; exit 1; fi
	@grep -q '^scan_summary: chain $(DFT_FAULT_CHAIN): [1-9][0-9]* mismatches' $(DFT_FAULT)/scan_enable/summary.txt
	@test $$(grep -c '^scan_summary: chain .* mismatches' $(DFT_FAULT)/scan_enable/summary.txt) = 1
	@echo "== scan shift of rce_slice, one clock gate without test enable"
	@if $(call dft_scan,rce_slice,$(DFT_FAULT)/rce_slice_clock-gate_fault.v,,$(DFT_FAULT)/scan_gate); then \
	  echo "FAULT MISSED: clock-gate"; exit 1; fi
	@grep -q '^scan_summary: chain .* mismatches' $(DFT_FAULT)/scan_gate/summary.txt
	@echo "RESULT scan-shift-fault PASS, every fault was found"

x-reset-fault: $(DFT_CELLS) $(DFT_FAULT)/rce_slice_unreset_fault.v
	@echo "== four-state reset of rce_slice, h_ready flop cut from its reset"
	@if $(call dft_xreset,rce_slice,$(DFT_CELLS) $(DFT_ROOT)/rtl/rce_pkg.sv $(DFT_MODELS_rce_slice) \
	  $(DFT_FAULT)/rce_slice_unreset_fault.v,simulate_netlist,$(DFT_FAULT)/xreset_unreset); then \
	  echo "FAULT MISSED: unreset"; exit 1; fi
	@grep -q '^XRESET FAIL .*: h_ready is x' $(DFT_FAULT)/xreset_unreset/simulator.log
	@echo "== four-state reset of rce_top RTL, h0_valid X for one cycle"
	@if $(call dft_xreset,rce_top,$(DFT_RTL_rce_top) $(DFT_MODELS_rce_top),simulate_rtl,$(DFT_FAULT)/xreset_input,+x_input=h0_valid); then \
	  echo "FAULT MISSED: h0_valid"; exit 1; fi
	@grep -q '^XRESET FAIL .*: h0_ready is x' $(DFT_FAULT)/xreset_input/simulator.log
	@echo "RESULT x-reset-fault PASS, every fault was found"
