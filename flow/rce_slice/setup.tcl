# ============================================================================
# setup.tcl            Slice outline, utilization and layers
# ============================================================================

source flow/lib/partition.tcl

# Outline at RTL freeze: the routed cells and macros at the target
# utilization. Die and core coincide, so that macros sit flush with the
# core edge and the partitions abut.
set outline_width      105.408
set target_utilization 62
set place_density      0.72

# Regfile columns and their keep-outs
set regfile_master     fakeregfile_128x64
set macro_halo         1.0
set back_strip_width   10.8
set min_lane_strip     14.0

# Scan: every flop, in as many chains as there are scan_in ports
set scan_clocks {}
set scan_chains {}
