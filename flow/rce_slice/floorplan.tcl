# ============================================================================
# floorplan.tcl        Slice outline, regfile columns and pins
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set regfile_size [[ord::get_db] findMaster $regfile_master]
set dbu          [[ord::get_db_tech] getDbUnitsPerMicron]
set column_width   [expr {[$regfile_size getWidth] / double($dbu)}]
set regfile_height [expr {[$regfile_size getHeight] / double($dbu)}]

set die_height $partition_height
set die_width  [partition_width $outline_width \
  [expr {4 * $column_width + 2 * $edge_strip_width + $back_strip_width + 2 * $min_lane_strip}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Regfile columns
# ----------------------------------------------------------------------------
# Regfile k holds lanes 2k and 2k+1, so the lane index in its instance name
# orders the columns from west to east. Column c holds regfiles 2c (lower)
# and 2c+1 (upper). Columns 0 and 2 face east and columns 1 and 3 face west,
# so that each pair looks into one lane strip of eight lanes. A narrower
# strip lies between the backs of columns 1 and 2, and the edge strips stay
# free for the edge pins.
set regfiles {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $regfile_master} {
    lappend regfiles [$inst getName]
  }
}
set regfiles [lsort -dictionary $regfiles]
if {[llength $regfiles] != 8} {
  error "expected 8 instances of $regfile_master, found [llength $regfiles]"
}

set lane_strip     [expr {($die_width - 4 * $column_width - 2 * $edge_strip_width - $back_strip_width) / 2}]

# A column whose pins face west (R0) has its pin edge 30 nm short of the
# next M5 track, on the site grid: 0.270 um past a multiple of 0.432 um. With
# the track 6 nm inside the edge, the router's vias on the pins broke the
# spacing to the register file's own M4 supply pins.
set column_orient {MY R0 MY R0}
set column_x {}
set x $edge_strip_width
foreach gap [list $lane_strip $back_strip_width $lane_strip 0] orient $column_orient {
  if {$orient eq "R0"} {
    set snapped [expr {0.270 + round(($x - 0.270) / 0.432) * 0.432}]
  } else {
    set snapped [expr {round($x / $site_width) * $site_width}]
  }
  lappend column_x $snapped
  set x [expr {$snapped + $column_width + $gap}]
}

foreach {lower upper} $regfiles column {0 1 2 3} {
  set x      [lindex $column_x $column]
  set orient [lindex $column_orient $column]
  place_macro -macro_name $lower -location [list $x [expr {$die_height - 2 * $regfile_height}]] \
    -orientation $orient -exact
  place_macro -macro_name $upper -location [list $x [expr {$die_height - $regfile_height}]] \
    -orientation $orient -exact
}

# ----------------------------------------------------------------------------
# Rows, taps and halos
# ----------------------------------------------------------------------------
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance 25 \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Supply grid and pins
# ----------------------------------------------------------------------------
source flow/lib/power_grid.tcl
source flow/lib/pins.tcl
