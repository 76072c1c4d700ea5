# ============================================================================
# power_grid.tcl       Slice's M5 straps in the regfile channels
# ============================================================================

# The macro halos clear the core straps next to the regfile columns, so some
# rows there end up to 5.3 um from the nearest strap that reaches their
# rails, and the clock buffers at the regfile pins pull hard on the rest.
# These straps are drawn as special wires before pdngen, which then adds
# their vias to the rails and to the M6 straps. They run from the M6 pair
# under the lower regfiles to 0.45 um below the north edge, clear of the
# 0.3 um band of the M5 pins, so the pin plan finds the same slots.
set channel_strap_width  0.12
set channel_strap_bottom 81.1
set channel_strap_top    [expr {[[[ord::get_db_block] getDieArea] yMax] \
  / double([[ord::get_db_tech] getDbUnitsPerMicron]) - 0.45}]

# Strap centres on M5 tracks
set channel_straps {
  VSS 21.996
  VSS 37.644
  VSS 49.884
  VDD 50.076
  VSS 97.740
  VDD 97.932
}

# Straps as special wires
set channel_block [ord::get_db_block]
set channel_dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set channel_layer [[ord::get_db_tech] findLayer M5]
foreach {net x} $channel_straps {
  set wire [odb::dbSWire_create [$channel_block findNet $net] ROUTED]
  odb::dbSBox_create $wire $channel_layer \
    [expr {round(($x - $channel_strap_width / 2) * $channel_dbu)}] \
    [expr {round($channel_strap_bottom * $channel_dbu)}] \
    [expr {round(($x + $channel_strap_width / 2) * $channel_dbu)}] \
    [expr {round($channel_strap_top * $channel_dbu)}] STRIPE
}
