# ============================================================================
# stage_netlist.tcl    Logic netlist of the placed level
# ============================================================================

set level    $::env(FLOW_LEVEL)
set corner   slow
set mode     func
set build    $::env(FLOW_BUILD)
set database $build/$level.placed.odb
source flow/lib/open_level.tcl

# ----------------------------------------------------------------------------
# Physical-only cells
# ----------------------------------------------------------------------------
# Taps, fillers, end caps and antenna cells have no function, so they are
# left out by their LEF class rather than by name.
set physical_classes {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP* COVER*}
set physical_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name in $physical_cells} continue
  foreach class $physical_classes {
    if {[string match $class [$master getType]]} {
      lappend physical_cells $name
      break
    }
  }
}
puts "netlist: left out [join $physical_cells {, }]"

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
if {[llength $physical_cells]} {
  write_verilog -remove_cells $physical_cells $build/$level.placed.v
} else {
  write_verilog $build/$level.placed.v
}
