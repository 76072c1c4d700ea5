# ============================================================================
# partition.tcl        Height, width and edge pin plan of the partitions
# ============================================================================

# Slices and the sequencer abut at the top, so they share one height (560
# rows) and every edge pin keeps its y position across the boundary.
set partition_height 151.2

# Macros keep a strip free along the west and east edges, where the edge
# pins enter.
set edge_strip_width 10.8
set edge_pin_low     1.0
set edge_pin_high    [expr {$partition_height - 1.0}]

# The slice's regfiles stand two high (67.2 um) at the north edge and block
# M1 to M4, so edge pins on M2 and M4 stay below them, with room for a via.
set edge_band_high   [expr {$partition_height - 67.2 - 1.5}]

# Partition widths are whole steps of 1.728 um, the common pitch of the
# sites and of the vertical tracks, so that abutting blocks stay on track.
set width_step 1.728

# Routing layers and supply pins
set min_routing_layer M2
set max_routing_layer M6
set supply_pin_layer  M6

# Outline width of a partition, checked against what its macros need, with
# the share of the outline that the synthesized cells (every flop counted
# as its scan twin, a buffer at every port) and the macros fill
proc partition_width {width min_width} {
  global partition_height width_step primary_vt
  if {$width < $min_width} {
    error [format "outline width %.3f um is below the %.3f um that the macros need" $width $min_width]
  }
  if {abs($width / $width_step - round($width / $width_step)) > 1e-6} {
    error "outline width $width um is not a whole number of $width_step um steps"
  }
  set db    [ord::get_db]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set port_buffer [$db findMaster BUFx2_ASAP7_75t_$primary_vt]
  set area  [expr {[llength [[ord::get_db_block] getBTerms]] \
    * [$port_buffer getWidth] * double([$port_buffer getHeight]) / $dbu / $dbu}]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> edge drive tail]} {
      set master [$db findMaster SDF${edge}x${drive}_$tail]
    }
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
  puts [format "outline: %.1f um2 of cells and macros, %.3f x %.1f um, %.1f%% full" \
    $area $width $partition_height [expr {100.0 * $area / $width / $partition_height}]]
  return $width
}
