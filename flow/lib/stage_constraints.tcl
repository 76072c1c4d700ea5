# ============================================================================
# stage_constraints.tcl  Resolved constraints of one mode of a level
# ============================================================================

# The port budgets are set against the layout's mean clock arrival by a
# helper of the sign-off command. The copy written here holds the numbers
# that the helper found, so that the NIC top can read it without the helper.
set level    $::env(FLOW_LEVEL)
set mode     $::env(FLOW_MODE)
set corner   slow
set build    $::env(FLOW_BUILD)
set database $build/$level.final.odb
set ::clock_tree_built 1
source flow/lib/open_level.tcl

read_spef $build/$level.$corner.spef
read_sdc constraints/$level.$mode.sdc
write_sdc -no_timestamp $::env(FLOW_SDC)
