# ============================================================================
# stage_place.tcl      Placement stage: global, scan chains, repair, legal
# ============================================================================

set level    $::env(FLOW_LEVEL)
set corner   slow
set mode     func
set build    $::env(FLOW_BUILD)
set database $build/$level.floorplan.odb
source flow/lib/open_level.tcl
source flow/lib/scan.tcl

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_placement -timing_driven -routability_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
stitch_scan_chains $scan_chains
global_placement -incremental -timing_driven -density $place_density

# Level's own placement steps, such as registers set beside their loads
if {[file exists flow/$level/place.tcl]} {
  source flow/$level/place.tcl
}

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
# Every port gets a buffer next to its pin, so that a neighbour sees one
# small load and one strong driver. Long wires are buffered for setup here,
# with ideal clocks; hold waits for the clock tree.
buffer_ports
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
check_placement
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set report $build/reports
file mkdir $report
report_worst_slack -max -digits 1                > $report/place_wns.txt
report_tns -digits 1                              > $report/place_tns.txt
report_checks -path_delay max -group_path_count 5 > $report/place_paths.txt
report_design_area                                > $report/place_area.txt
report_routability $report/place_congestion.rpt

# Cells by kind and threshold, and utilization as sign-off counts it
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set counts [dict create cells 0 flops 0 macros 0 taps 0 L 0 R 0 SL 0]
set areas  [dict create cells 0.0 macros 0.0 taps 0.0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[string match TAPCELL* $name]} {
    set kind taps
  } else {
    set kind cells
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> vt]} { dict incr counts $vt }
    if {[string match SDF* $name] || [string match DFF* $name]} { dict incr counts flops }
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set cells [dict get $counts cells]
set summary [open $report/place_cells.txt w]
puts $summary [format "cells            %d" $cells]
puts $summary [format "flops            %d" [dict get $counts flops]]
puts $summary [format "macros           %d" [dict get $counts macros]]
puts $summary [format "taps             %d" [dict get $counts taps]]
puts $summary [format "cell_area_um2    %.1f" [dict get $areas cells]]
puts $summary [format "macro_area_um2   %.1f" [dict get $areas macros]]
puts $summary [format "core_area_um2    %.1f" $core_area]
puts $summary [format "utilization_pct  %.1f" \
  [expr {100.0 * ([dict get $areas cells] + [dict get $areas macros] + [dict get $areas taps]) / $core_area}]]
foreach vt {L R SL} {
  puts $summary [format "vt_%-12s  %.1f" ${vt}_pct [expr {100.0 * [dict get $counts $vt] / max(1, $cells)}]]
}
close $summary

write_db  $build/$level.placed.odb
write_def $build/$level.placed.def
