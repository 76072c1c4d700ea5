# ============================================================================
# stage_route.tcl      Global route, repair, antennas and detailed route
# ============================================================================

set level    $::env(FLOW_LEVEL)
set corners  {slow fast}
set mode     func
set build    $::env(FLOW_BUILD)
set database $build/$level.cts.odb
set ::clock_tree_built 1
source flow/lib/open_level.tcl
source flow/$level/clock.tcl
if {![info exists ::env(FLOW_ECO_HOOKS)] || ![file exists $::env(FLOW_ECO_HOOKS)]} {
  error "stage_route: FLOW_ECO_HOOKS does not name the router's second hook file; run the stage through make"
}
source $::env(FLOW_ECO_HOOKS)

set report $build/reports
file mkdir $report

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# A level's route.tcl may cut the capacity of single layers where its
# congestion map shows the need, or change the margins. Overflow stops the
# stage here, ahead of detailed routing.
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_wire_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.3
set route_setup_margin 0
set route_hold_margin  10
if {[file exists flow/$level/route.tcl]} {
  source flow/$level/route.tcl
}
global_route -verbose -congestion_report_file $report/groute_congestion.rpt

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# Port budgets are taken again from the tree as the routes price it.
estimate_parasitics -global_routing
read_sdc constraints/$level.$mode.sdc

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
if {[file exists flow/$level/route_repair.tcl]} {
  source flow/$level/route_repair.tcl
}
detailed_placement
check_placement
global_connect
global_route -end_incremental -congestion_report_file $report/groute_congestion_repaired.rpt

estimate_parasitics -global_routing
file delete $report/groute_slack.txt
foreach view_corner $corners {
  report_check_types -max_delay -min_delay -max_slew -max_capacitance \
    -scenes $view_corner -digits 1 >> $report/groute_slack.txt
}
report_tns -digits 1               >> $report/groute_slack.txt
report_tns -min -digits 1          >> $report/groute_slack.txt
report_checks -path_delay max -group_path_count 5 > $report/groute_paths.txt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit's technology LEF has no antenna rules and the kit no diode cell,
# so a repair, should the check find anything, uses bridges alone.
set antenna_count [check_antennas -report_file $report/groute_antenna.txt]
if {$antenna_count > 0} {
  repair_antennas -jumper_only
  check_antennas -report_file $report/groute_antenna_repaired.txt
}

write_db $build/$level.groute.odb

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $report/route_drc.rpt -droute_end_iter 64 -verbose 1 \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer

# Where the router stops with violations left in a crowded corner, a further
# call goes on from its wires and clears most of them (R16).
proc route_violations {file} {
  set count 0
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" $line]} { incr count }
  }
  close $handle
  return $count
}
for {set round 1} {$round <= 3 && [route_violations $report/route_drc.rpt] > 0} {incr round} {
  puts "detailed route, further call $round: [route_violations $report/route_drc.rpt] violations left"
  detailed_route -output_drc $report/route_drc.rpt -droute_end_iter 64 -verbose 1 \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
}

# The last knots: the router mends its markers, and calls with new seeds
# let wires leave the tracks where the pins crowd.
set left [route_violations $report/route_drc.rpt]
if {$left > 0} {
  set left [mend_route_markers]
}
foreach seed {5 7 9 11} {
  if {$left == 0} break
  puts "detailed route, seed $seed: $left violations left"
  detailed_route -output_drc $report/route_drc.rpt -droute_end_iter 64 -verbose 1 \
    -or_seed $seed {*}[late_route_options] \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
  set left [mend_route_markers]
}
puts "detailed route: $left violations left"

write_db $build/$level.routed.odb
