# ============================================================================
# floorplan.tcl        Sequencer outline, park RAM row, bitmap and pins
# ============================================================================

# Instances of one macro master, in the order of their names
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_size {master} {
  set cell [[ord::get_db] findMaster $master]
  set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$cell getWidth] / double($dbu)}] [expr {[$cell getHeight] / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
lassign [master_size $park_master] ram_width ram_height
set die_height $partition_height
set die_width  [partition_width $target_utilization \
  [expr {8 * $ram_width + 2 * $ram_edge_strip + 4 * $min_pin_channel}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Park RAM row
# ----------------------------------------------------------------------------
# RAM r holds bits 64r to 64r+63 of every parked beat, so the RAMs stand in
# name order from west to east along the south edge. Neighbours face each
# other in pairs across a pin channel (even RAMs face east, odd RAMs west),
# and the pairs stand back to back. The end RAMs turn their backs to the
# edge strips, where the edge pins enter.
set park_rams [macros_of $park_master]
if {[llength $park_rams] != 8} {
  error "expected 8 instances of $park_master, found [llength $park_rams]"
}
set channel [expr {($die_width - 8 * $ram_width - 2 * $ram_edge_strip) / 4}]

# The pin channels carry the RAMs' wires. Soft blockages along the pin
# edges keep global placement away from them, so that the channels' mouths
# don't crowd, and leave room for the hold buffers that legalization puts
# next to the RAM pins.
set x $ram_edge_strip
foreach {west east} $park_rams {
  set west_x [expr {round($x / $site_width) * $site_width}]
  set east_x [expr {round(($x + $ram_width + $channel) / $site_width) * $site_width}]
  place_macro -macro_name $west -location [list $west_x 0] -orientation MY -exact
  place_macro -macro_name $east -location [list $east_x 0] -orientation R0 -exact
  set keepout [expr {min($ram_pin_keepout, ($east_x - $west_x - $ram_width) / 2)}]
  create_blockage -soft -region [list [expr {$west_x + $ram_width}] 0 \
    [expr {$west_x + $ram_width + $keepout}] $ram_height]
  create_blockage -soft -region [list [expr {$east_x - $keepout}] 0 $east_x $ram_height]
  set x [expr {$x + 2 * $ram_width + $channel}]
}

# ----------------------------------------------------------------------------
# Bitmap and tags
# ----------------------------------------------------------------------------
# The order check reads the bitmap in the middle of the partition, and the
# park logic reads the tags. Both stand at the north edge, facing a middle
# channel under the clock pin.
set bitmap [macros_of $bitmap_master]
set tags   [macros_of $tags_master]
if {[llength $bitmap] != 1 || [llength $tags] != 1} {
  error "expected one $bitmap_master and one $tags_master"
}
lassign [master_size $bitmap_master] bitmap_width bitmap_height
lassign [master_size $tags_master] tags_width tags_height
set middle [expr {$die_width / 2}]

set bitmap_x [expr {round(($middle - $middle_channel / 2 - $bitmap_width) / $site_width) * $site_width}]
set tags_x   [expr {round(($middle + $middle_channel / 2) / $site_width) * $site_width}]
# The macros' pins sit on the M4 track grid only if their origin is on a
# multiple of the M4 pitch (48 nm), so the tops stay up to 47 nm short of
# the edge.
set bitmap_y [expr {floor(($die_height - $bitmap_height) / 0.048) * 0.048}]
set tags_y   [expr {floor(($die_height - $tags_height) / 0.048) * 0.048}]
place_macro -macro_name $bitmap -location [list $bitmap_x $bitmap_y] -orientation MY -exact
place_macro -macro_name $tags -location [list $tags_x $tags_y] -orientation R0 -exact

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
