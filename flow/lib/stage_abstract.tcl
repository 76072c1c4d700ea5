# ============================================================================
# stage_abstract.tcl   Abstract LEF and one corner's timing view of a level
# ============================================================================

# One session for each corner, because with several corners loaded every
# view would get the slow corner's clock-to-output.
set level    $::env(FLOW_LEVEL)
set corner   $::env(FLOW_CORNER)
set mode     func
set build    $::env(FLOW_BUILD)
set source   $::env(FLOW_VIEW_SOURCE)
set database $build/$level.$source.odb

# The constraints then leave out the input driver, which the view would
# otherwise count into every arc.
set timing_view 1
set ::clock_tree_built 1
source flow/lib/open_level.tcl

# Port budgets again, once the extracted tree gives the mean arrival. A
# view from the clock-tree database has only estimated wires.
if {$source eq "final"} {
  read_spef $build/$level.$corner.spef
} else {
  estimate_parasitics -placement
}
read_sdc constraints/$level.$mode.sdc

write_timing_model -library_name ${level}_$corner -cell_name $level $build/$level.$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
