# ============================================================================
# stage_reroute.tcl    Routes again the nets that the router sent round
# ============================================================================

# Run after the ECO stage for a level that has flow/LEVEL/reroute.tcl, on
# the ECO stage's database, which make renames LEVEL.eco_repaired.odb. In a
# crowded spot the detailed router's later rounds push nets out and back:
# in the sequencer of R27, the output net of res_data[418] ran 145 um to a
# pin 8 um from its buffer, and 249 nets ran over twice their pins' half
# perimeter plus 20 um. Such nets lose their wires, are asked to stay within
# a length, which the router routes first, and are routed again; the rest
# keep their wires.
set level    $::env(FLOW_LEVEL)
set corners  {slow fast}
set mode     func
set build    $::env(FLOW_BUILD)
set database $build/$level.eco_repaired.odb
set ::clock_tree_built 1
source flow/lib/open_level.tcl
source flow/$level/clock.tcl
if {![info exists ::env(FLOW_ECO_HOOKS)] || ![file exists $::env(FLOW_ECO_HOOKS)]} {
  error "stage_reroute: FLOW_ECO_HOOKS does not name the router's ECO hook file; run the stage through make"
}
source $::env(FLOW_ECO_HOOKS)

# The level's limits: detour_ratio, detour_margin_um, length_ratio,
# length_margin_um, ports_only (1 to take only nets with a port) and
# reroute_rounds
source flow/$level/reroute.tcl

set block  [ord::get_db_block]
set report $build/reports
file mkdir $report
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_wire_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.3

# Half perimeter of a net's pins and its wire length, in um
proc net_lengths {net} {
  set dbu [[ord::get_db_block] getDefUnits]
  set xs {}
  set ys {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} { return {} }
  set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]
  return [list $hpwl $length]
}

proc detoured_nets {ratio margin ports_only} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {$ports_only && [llength [$net getBTerms]] == 0} continue
    set lengths [net_lengths $net]
    if {$lengths eq {}} continue
    lassign $lengths hpwl length
    if {$length > $ratio * $hpwl + $margin} { lappend found $net }
  }
  return $found
}

proc write_detours {file nets} {
  set handle [open $file w]
  puts $handle "# net  pins' half perimeter (um)  wire (um)"
  foreach net $nets {
    lassign [net_lengths $net] hpwl length
    puts $handle [format "%s %.1f %.1f" [$net getName] $hpwl $length]
  }
  close $handle
}

proc route_violations {file} {
  if {![file exists $file]} { return 0 }
  set count 0
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" $line]} { incr count }
  }
  close $handle
  return $count
}

# ----------------------------------------------------------------------------
# Rounds of reroute
# ----------------------------------------------------------------------------
# A net routed again can push another one round, so rounds go on while
# nets are over the bound, up to the level's reroute_rounds. Each round's
# nets lose their wires and are marked changed, so that global route plans
# them again around today's use; a dont_touch cell keeps its flag. Detailed
# routing then goes on as in the route stage.
proc reroute_nets {nets drc} {
  global length_ratio length_margin_um min_routing_layer max_routing_layer
  global_route -start_incremental
  foreach net $nets {
    lassign [net_lengths $net] hpwl length
    route_within $net [expr {$length_ratio * $hpwl + $length_margin_um}]
    odb::dbWire_destroy [$net getWire]
    set iterm [lindex [$net getITerms] 0]
    set inst  [$iterm getInst]
    set kept  [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
  }
  global_route -end_incremental

  detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1 \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
  for {set call 1} {$call <= 3 && [route_violations $drc] > 0} {incr call} {
    puts "reroute, further call $call: [route_violations $drc] violations left"
    detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1 \
      -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
  }
  set left [route_violations $drc]
  if {$left > 0} {
    set left [mend_route_markers]
  }
  foreach seed {5 7 9 11} {
    if {$left == 0} break
    puts "reroute, seed $seed: $left violations left"
    detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1 \
      -or_seed $seed {*}[late_route_options] \
      -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
    set left [mend_route_markers]
  }
  return $left
}

set drc $report/reroute_drc.rpt
set nets [detoured_nets $detour_ratio $detour_margin_um $ports_only]
write_detours $report/reroute_before.txt $nets
set left 0
for {set round 1} {$round <= $reroute_rounds && [llength $nets] > 0} {incr round} {
  puts "reroute: round $round, [llength $nets] nets over $detour_ratio times their half perimeter\
    plus $detour_margin_um um"
  set left [reroute_nets $nets $drc]
  puts "reroute: round $round, $left violations left"
  if {$left > 0} break
  set nets [detoured_nets $detour_ratio $detour_margin_um $ports_only]
}
write_detours $report/reroute_after.txt $nets
puts "reroute: [llength $nets] nets left over the bound, $left violations left"

# Written before extraction, which drops the router's patches
write_db $build/$level.eco.odb

# ----------------------------------------------------------------------------
# Timing on the extracted routes
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$level.reroute.spef
foreach view_corner $corners {
  read_spef -corner $view_corner $build/$level.reroute.spef
}
file delete $report/reroute_slack.txt
foreach view_corner $corners {
  report_check_types -max_delay -min_delay -max_slew -max_capacitance \
    -scenes $view_corner -digits 1 >> $report/reroute_slack.txt
}
report_tns -digits 1 >> $report/reroute_slack.txt
