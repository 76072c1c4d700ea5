# ============================================================================
# setup.tcl            Sequencer outline, utilization and layers
# ============================================================================

source flow/lib/partition.tcl

# Outline at RTL freeze: the rest of the 5:1 strip once the slices, the
# sensor bay, the ends and the gaps are counted. Die and core coincide, so
# that macros sit flush with the core edge and the partitions abut.
set outline_width      343.872
set target_utilization 62
# The placer's density limit spreads the logic so far that global routing
# ends with no gcell edge short of tracks.
set place_density      0.66

# Park RAM row, bitmap and tag macros, and their keep-outs
set park_master        fakeram_256x64
set bitmap_master      fakeregfile_64x64
set tags_master        fakeram_32x46
set macro_halo         1.0
set min_pin_channel    6.0
set ram_pin_keepout    4.0
set ram_channel        10.8
set ram_back_gap       2.16
set middle_gap         60.0

# The RAM row keeps at least this much from the side edges, where the port
# queues stand.
set ram_edge_strip     21.6
set middle_channel     14.04

# Scan: every flop, in as many chains as there are scan_in ports
set scan_clocks {}
set scan_chains {}

# Repair on extracted wires keeps rounds for any gain. The router's default
# gain threshold made no round at -128.8 ps (R25); with it the sequencer
# reached -67.3 ps in sign-off's timing of the same routes.
set eco_every_gain 1
