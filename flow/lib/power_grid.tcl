# ============================================================================
# power_grid.tcl       Supply grid of a partition or of the top
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

if {$level ne "rce_top"} {
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS

  # --------------------------------------------------------------------------
  # Partition: rails on M1 and M2, straps on M5 and M6, pins on the M6 straps
  # --------------------------------------------------------------------------
  # The M5 straps are centred on the die so that neither side edge has a
  # strap within reach of its edge pins.
  set strap_pitch 5.4
  set m5_pair     [expr {2 * 0.12 + 0.072}]
  set m5_offset   [expr {fmod($die_width - $m5_pair, $strap_pitch) / 2}]
  if {$m5_offset < 1.5} {
    set m5_offset [expr {$m5_offset + $strap_pitch / 2}]
  }
  set m5_offset   [expr {round($m5_offset / 0.048) * 0.048}]

  define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $strap_pitch -offset $m5_offset
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # SRAM supplies are M4 stripes, which the M5 straps cross.
  define_pdn_grid -name srams -voltage_domains CORE -macro -default -halo 1.0
  add_pdn_connect -grid srams -layers {M4 M5}

} else {

  # --------------------------------------------------------------------------
  # Top: rails in the channels, straps on M7 to M9 over the partitions' M6
  # supply pins, and the sensor's own supply
  # --------------------------------------------------------------------------
  add_global_connection -net VDD_SNS -inst_pattern {^u_sensor$} -pin_pattern {^VDD_SNS$} -power
  add_global_connection -net VSS_SNS -inst_pattern {^u_sensor$} -pin_pattern {^VSS_SNS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power {VDD_SNS VSS_SNS}

  # Bumps are assumed 40 um apart for each rail, so M9 carries a pair of
  # straps every 40 um. pdngen's default cut arrays between M6 and M7 and
  # between M8 and M9 break the kit's via spacing, hence the cut pitches.
  define_pdn_grid -name core -voltage_domains CORE -pins M9
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0 -nets {VDD VSS}
  add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 8.4   -pitch 20.0 -offset 4.0 -nets {VDD VSS}
  add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 18.4  -pitch 40.0 -offset 10.0 -nets {VDD VSS}
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M7}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # Partitions: their M6 supply pins under the M7 straps
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {rce_slice rce_sequencer} \
    -halo $block_halo
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

  # Sensor: VDD_SNS and VSS_SNS straps from its M5 pins up to M9, apart from
  # the core's supply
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
}

pdngen
