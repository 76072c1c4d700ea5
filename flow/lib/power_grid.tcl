# ============================================================================
# power_grid.tcl       Supply grid of a partition
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Partition: rails on M1 and M2, straps on M5 and M6, pins on the M6 straps
# --------------------------------------------------------------------------
# The M5 straps are centred on the die so that neither side edge has a
# strap within reach of its edge pins. A pair every 2.7 um in the slice
# took its drop under the limit, but moved its edge pins, and the top's
# wires then broke M5 spacing at 96 of them (R22), so both partitions keep
# 5.4 um.
set strap_pitch 5.4
set m5_pitch    $strap_pitch
set m5_pair     [expr {2 * 0.12 + 0.072}]
set m5_offset   [expr {fmod($die_width - $m5_pair, $m5_pitch) / 2}]
if {$m5_offset < 1.5} {
  set m5_offset [expr {$m5_offset + $m5_pitch / 2}]
}
set m5_offset   [expr {round($m5_offset / 0.048) * 0.048}]

# pdngen also draws a strap that only starts inside the die, which put a
# pair on the slice's east edge pins. The count stops at the last whole pair.
set m5_count    [expr {int(($die_width - $m5_offset - $m5_pair) / $m5_pitch) + 1}]

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $m5_pitch    -offset $m5_offset \
  -number_of_straps $m5_count
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# --------------------------------------------------------------------------
# Macros: M5 straps of their own, down to the M4 supply stripes and up to
# the core's M6 straps
# --------------------------------------------------------------------------
# An SRAM's supply is a set of horizontal M4 stripes, fed only where an M5
# strap crosses them. At the core's pitch a single pair crossed the 6 um
# tag RAM (1.9% drop), so each macro gets a denser set of its own, centred
# and kept 0.5 um inside both edges, where the router drops vias onto the
# M4 pins. The halo clears core straps from the macro and 0.5 um around it,
# which leaves the straps in the channels between macros.
set macro_strap_width   0.12
set macro_strap_spacing 0.072
set macro_strap_margin  0.5
set macro_grid_halo     0.5
set macro_strap_pitch   {fakeram_256x64 2.16 default 1.08}

# Macro masters of this level
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}

# One grid per master, its straps centred and counted as in the core
set macro_pair [expr {2 * $macro_strap_width + $macro_strap_spacing}]
foreach master [lsort -unique $macro_masters] {
  if {[dict exists $macro_strap_pitch $master]} {
    set pitch [dict get $macro_strap_pitch $master]
  } else {
    set pitch [dict get $macro_strap_pitch default]
  }
  set macro_width  [expr {[[[ord::get_db] findMaster $master] getWidth] \
    / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set strap_count  [expr {int(($macro_width - 2 * $macro_strap_margin - $macro_pair) / $pitch) + 1}]
  set strap_offset [expr {($macro_width - ($strap_count - 1) * $pitch - $macro_pair) / 2}]
  set strap_offset [expr {round($strap_offset / 0.048) * 0.048}]

  define_pdn_grid -name macro_$master -voltage_domains CORE -macro -cells $master \
    -halo $macro_grid_halo
  add_pdn_stripe -grid macro_$master -layer M5 -width $macro_strap_width \
    -spacing $macro_strap_spacing -pitch $pitch -offset $strap_offset \
    -number_of_straps $strap_count
  add_pdn_connect -grid macro_$master -layers {M4 M5}
  add_pdn_connect -grid macro_$master -layers {M5 M6}
}

# Level's own additions
if {[file exists flow/$level/power_grid.tcl]} {
  source flow/$level/power_grid.tcl
}

pdngen
