# ============================================================================
# dft_tools.mk         Simulator command lines of the scan and reset checks
# ============================================================================

DFT_TOOLS_MK_INCLUDED := 1

# ----------------------------------------------------------------------------
# Simulation with a thread limit
# ----------------------------------------------------------------------------
# $(call simulate_rtl,FILE_LIST,TOP,SEED,THREADS)
simulate_rtl = poppy sim -f $(1) --top $(2) --seed $(3) --threads $(4) --build-threads $(4)

# $(call simulate_netlist,FILE_LIST,TOP,SEED,THREADS)
# The kit's cell models run without their specify blocks, so a netlist
# simulates with zero delay from X.
simulate_netlist = poppy sim -f $(1) --top $(2) --seed $(3) --threads $(4) --build-threads $(4) -nospecify
