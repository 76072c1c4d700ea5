# ============================================================================
# stage_floorplan.tcl  Floorplan stage: outline, macros, grid, pins, scan
# ============================================================================

set level   $::env(FLOW_LEVEL)
set corner  slow
set mode    func
set build   $::env(FLOW_BUILD)
set netlist $build/$level.synth.v
source flow/lib/open_level.tcl

source flow/$level/floorplan.tcl

# Scan flops replace the plain ones before placement sizes anything.
source flow/lib/scan.tcl
swap_scan_flops $scan_clocks
global_connect

set_routing_layers -signal $min_routing_layer-$max_routing_layer
write_db $build/$level.floorplan.odb
write_def $build/$level.floorplan.def
