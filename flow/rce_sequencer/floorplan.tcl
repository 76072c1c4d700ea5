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
set pair_width  [expr {2 * $ram_width + $ram_channel}]
set group_width [expr {2 * $pair_width + $ram_back_gap}]
set die_height  $partition_height
set die_width   [partition_width $outline_width \
  [expr {2 * $group_width + 2 * $ram_edge_strip + $middle_gap}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Park RAM groups
# ----------------------------------------------------------------------------
# Nearly every bit of the edge bundles runs east or west through the
# middle of the partition, where the crossbar meets the park data, so the
# middle is kept free of macros. The RAMs stand flush with the north edge in
# a west and an east group of two pairs each, over the port queues' side of
# the partition, where fewer wires cross (R12, R15).
#
# RAM r holds bits 64r to 64r+63 of every parked beat, so the RAMs stand in
# name order from west to east. Neighbours face each other in pairs across
# a pin channel (even RAMs face east, odd RAMs west), and the pairs stand
# back to back.
set park_rams [macros_of $park_master]
if {[llength $park_rams] != 8} {
  error "expected 8 instances of $park_master, found [llength $park_rams]"
}
# The macros' pins sit on the M4 track grid only if their origin is on a
# multiple of the M4 pitch (48 nm).
set ram_y [expr {floor(($die_height - $ram_height) / 0.048) * 0.048}]
set pair_x [list $ram_edge_strip [expr {$ram_edge_strip + $pair_width + $ram_back_gap}] \
  [expr {$die_width - $ram_edge_strip - 2 * $pair_width - $ram_back_gap}] \
  [expr {$die_width - $ram_edge_strip - $pair_width}]]
foreach {west east} $park_rams x $pair_x {
  set west_x [expr {round($x / $site_width) * $site_width}]
  set east_x [expr {round(($x + $ram_width + $ram_channel) / $site_width) * $site_width}]
  place_macro -macro_name $west -location [list $west_x $ram_y] -orientation MY -exact
  place_macro -macro_name $east -location [list $east_x $ram_y] -orientation R0 -exact
  # Soft blockages along the pin edges keep global placement away from the
  # channel, so that its mouth doesn't crowd, and leave room for the hold
  # buffers that legalization puts next to the RAM pins.
  set keepout [expr {min($ram_pin_keepout, ($east_x - $west_x - $ram_width) / 2)}]
  create_blockage -soft -region [list [expr {$west_x + $ram_width}] $ram_y \
    [expr {$west_x + $ram_width + $keepout}] $die_height]
  create_blockage -soft -region [list [expr {$east_x - $keepout}] $ram_y $east_x $die_height]
}

# ----------------------------------------------------------------------------
# Bitmap and tags
# ----------------------------------------------------------------------------
# The order check reads the bitmap in the middle of the partition, and the
# park logic reads the tags. Both stand at the north edge, facing a middle
# channel under the clock pin, above the bundles' lower layers.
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
