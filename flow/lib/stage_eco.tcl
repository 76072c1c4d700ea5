# ============================================================================
# stage_eco.tcl        Timing repair on the routed level's extracted wires
# ============================================================================

set level    $::env(FLOW_LEVEL)
set corners  {slow fast}
set mode     func
set build    $::env(FLOW_BUILD)
set database $build/$level.routed.odb
set ::clock_tree_built 1
source flow/lib/open_level.tcl
source flow/$level/clock.tcl

set block  [ord::get_db_block]
set report $build/reports
file mkdir $report
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_wire_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.3

# ----------------------------------------------------------------------------
# Extracted wires
# ----------------------------------------------------------------------------
# Global-route estimates read the long park-write and select nets of the
# sequencer 150 ps short of what extraction gives (R17), so repair runs
# once more on the extracted routes. The figures before it are kept.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$level.eco_before.spef
foreach view_corner $corners {
  read_spef -corner $view_corner $build/$level.eco_before.spef
}

file delete $report/eco_before.txt
foreach view_corner $corners {
  report_check_types -max_delay -min_delay -max_slew -max_capacitance \
    -scenes $view_corner -digits 1 >> $report/eco_before.txt
}
report_tns -digits 1 >> $report/eco_before.txt

# ----------------------------------------------------------------------------
# Port cells
# ----------------------------------------------------------------------------
# The cells at the ports stay as the earlier stages left them, because the
# level's views and the top's budgets count on them. Repair on any gain had
# cut the sequencer's edge inputs west_beat[414] and [387] down to INVx1,
# and the top then broke its slew limit at those pins.
set port_cells 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    incr port_cells
  }
}
puts "eco: $port_cells port cells kept"

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
# Rounds of repair, routing and extraction, each undone if it loses. A
# level's setup may ask for rounds on any gain (eco_every_gain).
if {![info exists eco_every_gain]} { set eco_every_gain 0 }
repair_on_extraction 3 5 $platform_dir/rcx_patterns.rules $min_routing_layer $max_routing_layer \
  $eco_every_gain

# ----------------------------------------------------------------------------
# SLVT swap on failing paths
# ----------------------------------------------------------------------------
# Repair above adds wires only where they pay, and leaves paths that are
# short of faster cells rather than of buffers: the sequencer's mask count
# missed by 113 ps at SS in sign-off on RVT and LVT full adders (R25). The
# swap keeps 15 ps of hold at every pin it speeds up, and the SLVT share
# under 30% of the specification's 35%.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$level.eco_swap.spef
foreach view_corner $corners {
  read_spef -corner $view_corner $build/$level.eco_swap.spef
}
source flow/lib/vt_swap.tcl
swap_failing_paths_to_slvt 15 5 30 8
swap_slow_drivers_to_slvt 290
report_route_drc $report/eco_drc.rpt
write_db $build/$level.eco.odb
