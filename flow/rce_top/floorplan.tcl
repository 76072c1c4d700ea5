# ============================================================================
# floorplan.tcl        Top strip: partitions, sensor bay, channels and pins
# ============================================================================

set block [ord::get_db_block]
set dbu   [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# Instances of one master, in the order of their names
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_width {master} {
  global dbu
  expr {[[[ord::get_db] findMaster $master] getWidth] / $dbu}
}

proc master_height {master} {
  global dbu
  expr {[[[ord::get_db] findMaster $master] getHeight] / $dbu}
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# West to east: control end, slices 0 and 1, sequencer, sensor bay, slices 2
# and 3. The widths come from the partitions' abstracts.
set slices [instances_of rce_slice]
set sequencer [instances_of rce_sequencer]
set sensor [instances_of td_sensor]
if {[llength $slices] != 4 || [llength $sequencer] != 1 || [llength $sensor] != 1} {
  error "expected four slices, one sequencer and one sensor"
}
set slice_width     [master_width rce_slice]
set sequencer_width [master_width rce_sequencer]

set die_height [expr {$south_channel + $partition_height + $north_channel}]
set die_width  [expr {ceil($strip_aspect * $die_height / $width_step) * $width_step}]
set east_end [expr {$die_width - $control_end_width - 4 * $slice_width - $sequencer_width \
  - $sensor_bay_width - 3 * $abutment_gap}]
if {$east_end < $east_end_width - 1e-6} {
  error [format "the blocks leave %.3f um at the east end of a %.1f um strip, under %.3f um" \
    $east_end $die_width $east_end_width]
}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Partitions and sensor
# ----------------------------------------------------------------------------
# Slices 2 and 3 are the slice mirrored about the y axis, so that every
# inner edge faces the sequencer. The sensor stands at mid-height in its bay.
set x $control_end_width
set y $south_channel
set block_x {}
foreach inst [list [lindex $slices 0] [lindex $slices 1] $sequencer] \
        width [list $slice_width $slice_width $sequencer_width] \
        gap [list $abutment_gap $abutment_gap 0] {
  place_macro -macro_name $inst -location [list $x $y] -orientation R0 -exact
  dict set block_x $inst [list $x [expr {$x + $width}]]
  set x [expr {$x + $width + $gap}]
}

set bay_x0 $x
set bay_x1 [expr {$x + $sensor_bay_width}]
set sensor_width  [master_width td_sensor]
set sensor_height [master_height td_sensor]
set sensor_x [expr {round(($bay_x0 + ($sensor_bay_width - $sensor_width) / 2) / $site_width) * $site_width}]
set sensor_y [expr {round(($y + ($partition_height - $sensor_height) / 2) / 0.048) * 0.048}]
place_macro -macro_name $sensor -location [list $sensor_x $sensor_y] -orientation R0 -exact

# Mirroring puts a slice's north and south pins on M5 half a track off the
# top's grid, so the mirrored slices move east by that half track.
set m5_grid  [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M5]]
set m5_x     [lsort -integer [$m5_grid getGridX]]
set m5_first [expr {[lindex $m5_x 0] / $dbu}]
set m5_pitch [expr {([lindex $m5_x 1] - [lindex $m5_x 0]) / $dbu}]
set mirror_shift [expr {fmod(2 * $m5_first - $bay_x1 - $slice_width, $m5_pitch)}]
if {$mirror_shift < 0} {
  set mirror_shift [expr {$mirror_shift + $m5_pitch}]
}

set x [expr {$bay_x1 + $mirror_shift}]
foreach inst [list [lindex $slices 2] [lindex $slices 3]] gap [list $abutment_gap 0] {
  place_macro -macro_name $inst -location [list $x $y] -orientation MY -exact
  dict set block_x $inst [list $x [expr {$x + $slice_width}]]
  set x [expr {$x + $slice_width + $gap}]
}

# ----------------------------------------------------------------------------
# Channels, keep-outs, rows and taps
# ----------------------------------------------------------------------------
# Removes the row pieces inside a region {x0 y0 x1 y1}, keeping those to
# its west and east.
proc cut_rows_in {region} {
  global dbu
  lassign [lmap value $region { expr {round($value * $dbu)} }] x0 y0 x1 y1
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
    set site  [$row getSite]
    set step  [$site getWidth]
    set name  [$row getName]
    lassign [$row getOrigin] origin_x origin_y
    set orient [$row getOrient]
    set west_sites [expr {max(0, ($x0 - $origin_x) / $step)}]
    set east_start [expr {$origin_x + (($x1 - $origin_x + $step - 1) / $step) * $step}]
    set east_sites [expr {max(0, ([$box xMax] - $east_start) / $step)}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $origin_x $origin_y $orient HORIZONTAL $west_sites $step
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_start $origin_y $orient HORIZONTAL $east_sites $step
    }
  }
}

# The gaps between abutting partitions hold only the straight wires from pin
# to pin, and the sensor's halo stays free of cells, so neither has rows.
set y1 [expr {$y + $partition_height}]
set gap_edges [list \
  [lindex [dict get $block_x [lindex $slices 0]] 1] [lindex [dict get $block_x [lindex $slices 1]] 0] \
  [lindex [dict get $block_x [lindex $slices 1]] 1] [lindex [dict get $block_x $sequencer] 0] \
  [lindex [dict get $block_x [lindex $slices 2]] 1] [lindex [dict get $block_x [lindex $slices 3]] 0]]
foreach {gap_x0 gap_x1} $gap_edges {
  cut_rows_in [list $gap_x0 $y $gap_x1 $y1]
}
cut_rows_in [list \
  [expr {$sensor_x - $sensor_halo}] [expr {$sensor_y - $sensor_halo}] \
  [expr {$sensor_x + $sensor_width + $sensor_halo}] [expr {$sensor_y + $sensor_height + $sensor_halo}]]

# The APB block talks to the sequencer's configuration pins at its east end
# and to the APB pins at the west end of the die, so the placer strung it
# along the north channel over the sequencer, where the channel overflowed.
# Soft blockages keep global placement out of the channels over the
# partitions, which leaves the block in the sensor bay. Clock and repair
# buffers may still go there.
foreach inst [list [lindex $slices 0] [lindex $slices 1] $sequencer [lindex $slices 2] [lindex $slices 3]] {
  lassign [dict get $block_x $inst] block_x0 block_x1
  create_blockage -soft -region [list $block_x0 $y1 $block_x1 $die_height]
  create_blockage -soft -region [list $block_x0 0 $block_x1 $y]
}

tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance 25 \
  -halo_width_x $block_halo -halo_width_y $block_halo

# ----------------------------------------------------------------------------
# Supply grid and pins
# ----------------------------------------------------------------------------
source flow/rce_top/power_grid.tcl
source flow/lib/pins.tcl
