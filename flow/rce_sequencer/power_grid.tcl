# ============================================================================
# power_grid.tcl       Sequencer supply stubs beside the north macros
# ============================================================================

# ----------------------------------------------------------------------------
# Row ends beside the north macros
# ----------------------------------------------------------------------------
# The core's M5 straps stop at the macros' halos, so the rows beside the
# park RAMs, the bitmap and the tag RAM can end up to 4.5 um from the
# nearest strap, fed only along their M2 rails. Clock buffers at such ends
# dropped 0.56% (R22, middle channel) and 0.525% on VSS (R24, by the east
# RAM group). Every row end there that lies more than 2 um from a core
# strap gets a short M5 pair of its own, from the macro's lowest rows up to
# the north edge, which the core grid's M2 to M5 and M5 to M6 connections
# join to the rails and to every M6 pair it crosses.
#
# pdngen has no strap of limited length, so the pairs are drawn here as
# supply wires. They stop short of the north pin band, because the pin plan
# skips every M5 track that a supply shape reaches there, and a pair running
# to the edge would move the edge pins.
set stub_width       0.12
set stub_spacing     0.072
set stub_row_inset   0.18
set stub_edge_margin 0.4
set stub_track       0.048
set stub_min_reach   2.0

set stub_block [ord::get_db_block]
set stub_tech  [ord::get_db_tech]
set stub_dbu   [$stub_tech getDbUnitsPerMicron]
set stub_m5    [$stub_tech findLayer M5]
set die_top    [expr {[[$stub_block getDieArea] yMax] / double($stub_dbu)}]
set row_height [expr {[[[lindex [$stub_block getRows] 0] getSite] getHeight] / double($stub_dbu)}]
set stub_pair  [expr {2 * $stub_width + $stub_spacing}]

# Centres of the core's ground straps that pass the macro band. pdngen
# draws the grid later, so they are counted as the core grid places them,
# less those that a north macro's grid halo cuts.
set north_macros {}
foreach inst [$stub_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] / double($stub_dbu) < $die_top - 1.0} continue
  lappend north_macros [list [expr {[$box xMin] / double($stub_dbu)}] [expr {[$box xMax] / double($stub_dbu)}] \
    [expr {[$box yMin] / double($stub_dbu)}]]
}
set ground_straps {}
for {set k 0} {$k < $m5_count} {incr k} {
  set x [expr {$m5_offset + $k * $m5_pitch}]
  set cut 0
  foreach macro $north_macros {
    lassign $macro macro_x0 macro_x1
    if {$x > $macro_x0 - $macro_grid_halo - $stub_width && $x < $macro_x1 + $macro_grid_halo + $stub_width} {
      set cut 1
    }
  }
  if {!$cut} { lappend ground_straps $x }
}

# Row ends that face a macro standing on the north edge, as {x side low}:
# side east is a row ending at x, side west a row starting at x, and low is
# the lowest such row.
set row_ends [dict create]
foreach macro $north_macros {
  lassign $macro macro_x0 macro_x1 macro_y0
  foreach row [$stub_block getRows] {
    set row_box [$row getBBox]
    set row_y  [expr {[$row_box yMin] / double($stub_dbu)}]
    set row_x0 [expr {[$row_box xMin] / double($stub_dbu)}]
    set row_x1 [expr {[$row_box xMax] / double($stub_dbu)}]
    if {$row_y < $macro_y0 - $row_height} continue
    foreach {end side} [list $row_x1 east $row_x0 west] {
      if {$side eq "east" && ($end > $macro_x0 || $macro_x0 - $end > 1.5)} continue
      if {$side eq "west" && ($end < $macro_x1 || $end - $macro_x1 > 1.5)} continue
      set key [format "%.3f %s" $end $side]
      if {![dict exists $row_ends $key] || [dict get $row_ends $key] > $row_y} {
        dict set row_ends $key $row_y
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Stubs
# ----------------------------------------------------------------------------
set stub_count 0
foreach key [lsort [dict keys $row_ends]] {
  lassign $key end side
  set reach 1e9
  foreach strap $ground_straps {
    set reach [expr {min($reach, abs($strap - $end))}]
  }
  if {$reach <= $stub_min_reach} continue

  # Ground first, counted from the row end, on the core straps' M5 tracks.
  # The pair starts in mid-row, so that its end overlaps no rail, where
  # pdngen would find no room for a via.
  if {$side eq "west"} {
    set ground_x [expr {$m5_offset + ceil(($end + $stub_row_inset - $m5_offset) / $stub_track) * $stub_track}]
    set power_x  [expr {$ground_x + $stub_width + $stub_spacing}]
  } else {
    set power_x  [expr {$m5_offset + floor(($end - $stub_row_inset - $stub_pair + $stub_width / 2 \
      - $m5_offset) / $stub_track) * $stub_track + $stub_width + $stub_spacing}]
    set ground_x [expr {$power_x - $stub_width - $stub_spacing}]
  }
  set stub_low  [expr {[dict get $row_ends $key] + $row_height / 2}]
  set stub_high [expr {$die_top - $stub_edge_margin}]

  foreach net {VSS VDD} x [list $ground_x $power_x] {
    set wire [odb::dbSWire_create [$stub_block findNet $net] ROUTED]
    odb::dbSBox_create $wire $stub_m5 \
      [expr {round(($x - $stub_width / 2) * $stub_dbu)}] [expr {round($stub_low * $stub_dbu)}] \
      [expr {round(($x + $stub_width / 2) * $stub_dbu)}] [expr {round($stub_high * $stub_dbu)}] STRIPE
  }
  puts [format "power_grid: stub pair at x %.3f and %.3f, y %.2f to %.2f, row end %.3f %s, strap %.2f um away" \
    $ground_x $power_x $stub_low $stub_high $end $side $reach]
  incr stub_count
}
if {!$stub_count} {
  error "power_grid: no row end beside the north macros needs a stub"
}
