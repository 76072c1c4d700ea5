# ============================================================================
# power_grid.tcl       Top supply grid and the sensor's own supply
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_SNS -inst_pattern {^u_sensor$} -pin_pattern {^VDD_SNS$} -power
add_global_connection -net VSS_SNS -inst_pattern {^u_sensor$} -pin_pattern {^VSS_SNS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power {VDD_SNS VSS_SNS}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails in the channels, M7 straps over the partitions' M6 supply pins, and
# M8 and M9 for supply alone. Each rail's bumps stand on a 40 um pitch, VDD
# columns at x = 16.45 + 40 n and VSS columns 20 um east of them. Under each
# column M9 carries three 2 um straps, and M8 a pair every 6 um, so that the
# current spreads from a bump within a few microns of M8. With single M9
# straps and an M8 pair every 20 um the slices' centres dropped 2.25% (R28).
# Three straps of one net go in one call, because pdngen dropped the middle
# one of three calls at 1 um spacing.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 3.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 40.0 -offset 13.45 -nets {VDD VDD VDD}
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 40.0 -offset 33.45 -nets {VSS VSS VSS}

# pdngen's default cut arrays on V6 and V8 break the kit's via spacing, so
# every connect through V6 or V8 gets a cut pitch. The stack from the rails
# to M7 had none, and its V6 cuts stood 34 nm apart against 45 (R29).
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {rce_slice rce_sequencer} \
  -halo $block_halo
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# Sensor
# ----------------------------------------------------------------------------
# VDD_SNS and VSS_SNS straps from its M5 pins up to M9, apart from the core's
# supply
define_pdn_grid -name sensor -voltage_domains CORE -macro -instances {^u_sensor$} \
  -halo 0.5 -grid_over_boundary
add_pdn_stripe -grid sensor -layer M6 -width 0.288 -spacing 0.96 -pitch 2.496 -offset 0.6 \
  -nets {VDD_SNS VSS_SNS}
add_pdn_stripe -grid sensor -layer M7 -width 0.544 -spacing 1.856 -pitch 4.8 -offset 0.94 \
  -nets {VDD_SNS VSS_SNS}
add_pdn_stripe -grid sensor -layer M8 -width 1.6 -spacing 1.4 -pitch 6.0 -offset 1.0 \
  -nets {VDD_SNS VSS_SNS}
add_pdn_stripe -grid sensor -layer M9 -width 1.6 -spacing 4.4 -pitch 12.0 -offset 2.0 \
  -nets {VDD_SNS VSS_SNS}
add_pdn_connect -grid sensor -layers {M5 M6}
add_pdn_connect -grid sensor -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sensor -layers {M7 M8}
add_pdn_connect -grid sensor -layers {M8 M9} -cut_pitch 0.114

pdngen
