# ============================================================================
# stage_finish.tcl     Fill, final views, parasitics and final report
# ============================================================================

set level    $::env(FLOW_LEVEL)
set corners  {slow fast typical}
set mode     func
set build    $::env(FLOW_BUILD)
set database $build/$level.eco.odb
set ::clock_tree_built 1
source flow/lib/open_level.tcl

set block  [ord::get_db_block]
set report $build/reports
file mkdir $report

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers of every threshold, so that each gap matches its neighbours'
# implant. Decap cells carry M1 shapes that can break spacing to wires that
# are already routed, so they are left out.
set fillers {}
foreach vt $thresholds {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement

# ----------------------------------------------------------------------------
# Final database, DEF and netlist
# ----------------------------------------------------------------------------
# Written before extraction, which drops the router's patches.
write_db  $build/$level.final.odb
write_def $build/$level.final.def

# Taps, fillers, end caps and antenna cells have no function, so they are
# left out by their LEF class.
set physical_classes {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP* COVER*}
set physical_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $physical_cells} continue
  foreach class $physical_classes {
    if {[string match $class [$master getType]]} {
      lappend physical_cells [$master getName]
      break
    }
  }
}
write_verilog -remove_cells $physical_cells $build/$level.final.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, so every corner's file holds the
# same extraction under its own name.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach view_corner $corners {
  write_spef $build/$level.$view_corner.spef
}
foreach view_corner $corners {
  read_spef -corner $view_corner $build/$level.$view_corner.spef
}

# Port budgets again, from the extracted tree
read_sdc constraints/$level.$mode.sdc

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
foreach view_corner $corners {
  report_checks -path_delay max -scenes $view_corner -group_path_count 5 > $report/final_setup_$view_corner.txt
  report_checks -path_delay min -scenes $view_corner -group_path_count 5 > $report/final_hold_$view_corner.txt
  report_clock_latency -scenes $view_corner -digits 1                     > $report/final_clock_$view_corner.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    -scenes $view_corner -digits 1                                        > $report/final_limits_$view_corner.txt
}

# Worst and total negative slack of one corner, in ps
proc corner_slack {view_corner side} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -scenes $view_corner -group_path_count 1] {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  set total 0.0
  foreach path [find_timing_paths -path_delay $side -scenes $view_corner \
                  -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [sta::time_sta_ui [$path slack]]}]
  }
  return [list $worst $total]
}

# Router's check of the finished layout, fill included
drt::check_drc -output_file $report/final_drc.rpt
set drc_report [open $report/final_drc.rpt]
set drc_count [regexp -all -line {^violation type} [read $drc_report]]
close $drc_report

# Cell areas, utilization as sign-off counts it, and the threshold mix
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set counts [dict create cells 0 L 0 R 0 SL 0]
set areas  [dict create cells 0.0 macros 0.0 taps 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict set areas macros [expr {[dict get $areas macros] + $area}]
  } elseif {[string match TAPCELL* $name]} {
    dict set areas taps [expr {[dict get $areas taps] + $area}]
  } elseif {[string match FILLER* $name]} {
    continue
  } else {
    dict incr counts cells
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> vt]} { dict incr counts $vt }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set cells [dict get $counts cells]

set summary [open $report/final_summary.txt w]
foreach view_corner {slow fast} {
  lassign [corner_slack $view_corner max] worst total
  puts $summary [format "setup_wns_%-8s %8.1f ps" $view_corner $worst]
  puts $summary [format "setup_tns_%-8s %8.1f ps" $view_corner $total]
  lassign [corner_slack $view_corner min] worst total
  puts $summary [format "hold_wns_%-9s %8.1f ps" $view_corner $worst]
  puts $summary [format "hold_tns_%-9s %8.1f ps" $view_corner $total]
}
puts $summary [format "router_drc         %8d"        $drc_count]
puts $summary [format "cells              %8d"        $cells]
puts $summary [format "cell_area          %8.1f um2"  [dict get $areas cells]]
puts $summary [format "utilization        %8.1f %%"   \
  [expr {100.0 * ([dict get $areas cells] + [dict get $areas macros] + [dict get $areas taps]) / $core_area}]]
foreach vt {L R SL} {
  puts $summary [format "vt_%-15s %8.1f %%" $vt [expr {100.0 * [dict get $counts $vt] / max(1, $cells)}]]
}
close $summary
