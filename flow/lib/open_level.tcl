# ============================================================================
# open_level.tcl       Views, netlist or database and constraints of a level
# ============================================================================

# Sourced at the start of every layout stage, with level, mode and either
# netlist or database set, and either corner (one corner) or corners (a
# list, the first of which leads).
source flow/lib/platform.tcl
source flow/$level/setup.tcl

# Steps that need the router's own commands, from the make include
if {![info exists ::env(FLOW_HOOKS)] || ![file exists $::env(FLOW_HOOKS)]} {
  error "open_level: FLOW_HOOKS does not name the router's hook file; run the stage through make"
}
source $::env(FLOW_HOOKS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
if {$level eq "rce_top"} {
  foreach block $top_blocks {
    read_lef [dict get $block lef]
  }
}

# Liberty by corner. The top reads its partitions and the sensor as blocks.
if {[info exists corners]} {
  define_corners {*}$corners
  set corner [lindex $corners 0]
  foreach view_corner $corners {
    foreach lib [corner_libraries $view_corner] {
      read_liberty -corner $view_corner $lib
    }
    if {$level eq "rce_top"} {
      foreach block $top_blocks {
        read_liberty -corner $view_corner [dict get $block $view_corner]
      }
    }
  }
} else {
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
  if {$level eq "rce_top"} {
    foreach block $top_blocks {
      read_liberty [dict get $block $corner]
    }
  }
}

if {[info exists database]} {
  read_db $database
} else {
  read_verilog $netlist
  link_design $level
}

read_sdc constraints/$level.$mode.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_thread_count $::env(FLOW_THREADS)
