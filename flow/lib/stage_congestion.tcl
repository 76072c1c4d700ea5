# ============================================================================
# stage_congestion.tcl  Trial global route of a placed level
# ============================================================================

set level    $::env(FLOW_LEVEL)
set corner   slow
set mode     func
set build    $::env(FLOW_BUILD)
set database $build/$level.placed.odb
source flow/lib/open_level.tcl

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Judges the placement only: the clock has no tree yet, and nothing is
# written back.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.3
global_route -allow_congestion -verbose \
  -congestion_report_file $build/reports/groute_congestion.rpt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $build/reports/groute_wns.txt
report_tns -digits 1              > $build/reports/groute_tns.txt
