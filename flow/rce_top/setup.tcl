# ============================================================================
# setup.tcl            Top strip, blocks, channels and layers
# ============================================================================

source flow/lib/partition.tcl

# Blocks and their views: the partitions from their placed databases, the
# sensor from its own views, which are typical only.
set build_root [file dirname $::env(FLOW_BUILD)]
set top_blocks [list \
  [dict create lef $build_root/rce_slice/rce_slice.lef \
     slow $build_root/rce_slice/rce_slice.slow.lib \
     fast $build_root/rce_slice/rce_slice.fast.lib \
     typical $build_root/rce_slice/rce_slice.typical.lib] \
  [dict create lef $build_root/rce_sequencer/rce_sequencer.lef \
     slow $build_root/rce_sequencer/rce_sequencer.slow.lib \
     fast $build_root/rce_sequencer/rce_sequencer.fast.lib \
     typical $build_root/rce_sequencer/rce_sequencer.typical.lib] \
  [dict create lef views/td_sensor.lef \
     slow views/td_sensor_ss.lib fast views/td_sensor_ff.lib typical views/td_sensor_tt.lib]]

# Strip from west to east, in steps of 1.728 um so that every block stays
# on the sites and vertical tracks. The south channel is 32 rows, so that
# the partitions' M2, M4 and M6 tracks fall on the top's.
set control_end_width  6.912
# The gaps between partitions are wide enough to hold a whole gcell column,
# because the partitions' abstracts block every layer up to their edges and
# a gap of 3.5 um left the router too few tracks for the edge bundles.
set abutment_gap       6.912
set sensor_bay_width   36.288
set east_end_width     3.456
set strip_aspect       5.0
set south_channel      8.64
set north_channel      6.48

# Keep-outs
set block_halo         0.5
set sensor_halo        6.0

# Signal routing up to M7, supply grid on M7 to M9
set min_routing_layer  M2
set max_routing_layer  M7
set target_utilization 0
set place_density      0.6

# Scan: chains 0 to 7 run through the partitions in the RTL, and the top's
# own pclk and sns_clk flops form chains 8 and 9. The top's clk flops have
# no chain in the RTL and stay plain flops.
set scan_clocks {pclk sns_clk}
set scan_chains {8 pclk 9 sns_clk}
