# ============================================================================
# power_grid.tcl       Sequencer supply stubs in the middle channel
# ============================================================================

# ----------------------------------------------------------------------------
# Middle channel feed
# ----------------------------------------------------------------------------
# The rows between the bitmap and the tag RAM run 4.4 um above the last M6
# pair, and their west ends lie 3 um from the nearest core M5 strap. The SRAM
# clock buffers there dropped 0.56% (R22). A short M5 pair at the west end of
# those rows feeds them from the last M6 pair.
#
# pdngen has no strap of limited length, so the pair is drawn here as supply
# wires, and the core grid's M2 to M5 and M5 to M6 connections put the vias
# on it. The pair stops short of the north pin band, because the pin plan
# skips every M5 track that a supply shape reaches there, and a pair running
# to the edge would move the edge pins.
set stub_width       0.12
set stub_spacing     0.072
set stub_row_inset   0.18
set stub_edge_margin 0.4
set stub_track       0.048

set stub_block [ord::get_db_block]
set stub_tech  [ord::get_db_tech]
set stub_dbu   [$stub_tech getDbUnitsPerMicron]
set die_top    [expr {[[$stub_block getDieArea] yMax] / double($stub_dbu)}]
set row_height [expr {[[[lindex [$stub_block getRows] 0] getSite] getHeight] / double($stub_dbu)}]
# The pair starts in mid-row, so that its end overlaps no rail, where pdngen
# would find no room for a via.
set stub_low   [expr {$die_top - $strap_pitch + $row_height / 2}]
set stub_high  [expr {$die_top - $stub_edge_margin}]

# West end of the channel rows
set bitmap_east [expr {[[[$stub_block findInst [lindex $bitmap 0]] getBBox] xMax] / double($stub_dbu)}]
set row_start {}
foreach row [$stub_block getRows] {
  set box [$row getBBox]
  set row_x [expr {[$box xMin] / double($stub_dbu)}]
  if {[$box yMin] / double($stub_dbu) < $stub_low || $row_x < $bitmap_east} continue
  if {$row_start eq "" || $row_x < $row_start} {
    set row_start $row_x
  }
}
if {$row_start eq ""} {
  error "power_grid: no rows east of the bitmap above y = $stub_low"
}

# Ground first, on the core straps' M5 tracks
set ground_x [expr {$m5_offset + ceil(($row_start + $stub_row_inset - $m5_offset) / $stub_track) * $stub_track}]
set power_x  [expr {$ground_x + $stub_width + $stub_spacing}]

foreach net {VSS VDD} x [list $ground_x $power_x] {
  set wire [odb::dbSWire_create [$stub_block findNet $net] ROUTED]
  odb::dbSBox_create $wire [$stub_tech findLayer M5] \
    [expr {round(($x - $stub_width / 2) * $stub_dbu)}] [expr {round($stub_low * $stub_dbu)}] \
    [expr {round(($x + $stub_width / 2) * $stub_dbu)}] [expr {round($stub_high * $stub_dbu)}] STRIPE
}
