# ============================================================================
# pins.tcl             Pin plan of the slices, the sequencer and the top
# ============================================================================

set pin_block [ord::get_db_block]
set pin_tech  [ord::get_db_tech]
set pin_dbu   [$pin_tech getDbUnitsPerMicron]

# Pins reach 0.3 um into the die and keep the wide-metal spacing from straps.
set pin_depth 0.3
set pin_strap_spacing {M2 0.018 M3 0.018 M4 0.024 M5 0.072 M6 0.072}

# ----------------------------------------------------------------------------
# Slots
# ----------------------------------------------------------------------------

# Free track positions (um) of a layer along one edge, between lo and hi,
# where a pin on that edge would clear every supply wire.
proc edge_slots {layer edge lo hi} {
  global pin_block pin_tech pin_dbu pin_depth pin_strap_spacing
  set tech_layer [$pin_tech findLayer $layer]
  set grid       [$pin_block findTrackGrid $tech_layer]
  set die        [$pin_block getDieArea]
  set across     [expr {$edge in {west east} ? "y" : "x"}]
  set positions  [lsort -integer -unique [expr {$across eq "y" ? [$grid getGridY] : [$grid getGridX]}]]
  set half       [expr {[$tech_layer getWidth] / 2.0 / $pin_dbu}]
  set clearance  [expr {[dict get $pin_strap_spacing $layer] + $half}]

  # Pin rectangle along the edge, in um
  set die_x0 [expr {[$die xMin] / double($pin_dbu)}]
  set die_y0 [expr {[$die yMin] / double($pin_dbu)}]
  set die_x1 [expr {[$die xMax] / double($pin_dbu)}]
  set die_y1 [expr {[$die yMax] / double($pin_dbu)}]
  switch $edge {
    west  { set reach [list $die_x0 [expr {$die_x0 + $pin_depth}]] }
    east  { set reach [list [expr {$die_x1 - $pin_depth}] $die_x1] }
    south { set reach [list $die_y0 [expr {$die_y0 + $pin_depth}]] }
    north { set reach [list [expr {$die_y1 - $pin_depth}] $die_y1] }
  }

  # Supply shapes on this layer that reach the pin rectangle
  set blocked {}
  foreach net [$pin_block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $tech_layer} continue
        set bx0 [expr {[$box xMin] / double($pin_dbu)}]
        set by0 [expr {[$box yMin] / double($pin_dbu)}]
        set bx1 [expr {[$box xMax] / double($pin_dbu)}]
        set by1 [expr {[$box yMax] / double($pin_dbu)}]
        if {$across eq "y"} {
          if {$bx1 < [lindex $reach 0] || $bx0 > [lindex $reach 1]} continue
          lappend blocked [list [expr {$by0 - $clearance}] [expr {$by1 + $clearance}]]
        } else {
          if {$by1 < [lindex $reach 0] || $by0 > [lindex $reach 1]} continue
          lappend blocked [list [expr {$bx0 - $clearance}] [expr {$bx1 + $clearance}]]
        }
      }
    }
  }

  set slots {}
  foreach position $positions {
    set at [expr {$position / double($pin_dbu)}]
    if {$at < $lo || $at > $hi} continue
    set free 1
    foreach span $blocked {
      if {$at > [lindex $span 0] && $at < [lindex $span 1]} { set free 0; break }
    }
    if {$free} { lappend slots $at }
  }
  return $slots
}

# Every step-th slot, as {layer position} pairs
proc thin_slots {layer slots step} {
  set picked {}
  for {set i 0} {$i < [llength $slots]} {incr i $step} {
    lappend picked [list $layer [lindex $slots $i]]
  }
  return $picked
}

# Port names of a scalar or a bus, bits in ascending order
proc port_bits {name} {
  global pin_block
  if {[$pin_block findBTerm $name] ne "NULL"} { return [list $name] }
  set bits {}
  set head [string length $name]
  foreach bterm [$pin_block getBTerms] {
    set bit [$bterm getName]
    if {[string first "$name\[" $bit] == 0} {
      lappend bits [list [string range $bit [expr {$head + 1}] end-1] $bit]
    }
  }
  if {![llength $bits]} { error "no port $name" }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# Places ports, in the order given, on {layer position} slots of one edge.
proc place_on_slots {ports slots edge} {
  global pin_block pin_dbu pin_depth
  if {[llength $ports] > [llength $slots]} {
    error "[llength $ports] pins for [llength $slots] slots on the $edge edge"
  }
  set die [$pin_block getDieArea]
  foreach port $ports slot [lrange $slots 0 [expr {[llength $ports] - 1}]] {
    lassign $slot layer at
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($pin_dbu)}]
    switch $edge {
      west  { set location [list [expr {[$die xMin] / double($pin_dbu) + $pin_depth / 2}] $at]
              set size [list $pin_depth $width] }
      east  { set location [list [expr {[$die xMax] / double($pin_dbu) - $pin_depth / 2}] $at]
              set size [list $pin_depth $width] }
      south { set location [list $at [expr {[$die yMin] / double($pin_dbu) + $pin_depth / 2}]]
              set size [list $width $pin_depth] }
      north { set location [list $at [expr {[$die yMax] / double($pin_dbu) - $pin_depth / 2}]]
              set size [list $width $pin_depth] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
  }
}

# Slots spread evenly over the range so that count ports fill it
proc spread_slots {layer edge lo hi count} {
  set slots [edge_slots $layer $edge $lo $hi]
  set step  [expr {max(1, [llength $slots] / max(1, $count))}]
  return [thin_slots $layer $slots $step]
}

# ----------------------------------------------------------------------------
# Edge bundles of the partitions
# ----------------------------------------------------------------------------
# Slots run from south to north over every second track of M2 and every
# track of M4 below the slice's regfile columns, which block those layers,
# and over every second track of M6 up to the north edge. The slots depend
# only on the shared height and grid, so every partition computes the same
# y for a bundle bit: a slice's inner edge, its outer edge and the
# sequencer's west and east edges all line up.
#
# The bundles are interleaved bit by bit: bit k of the beat, the passed
# beat, the drain, the passed command and the command take neighbouring
# slots. Data bit k then runs straight across the feedthrough stations and
# the sequencer's crossbar at one height, where contiguous bundles made
# every bit climb between the bundles' bands (R15).
set bundle_order {beat pass drain cmd_pass cmd}

# Slots are found on the east edge and serve both edges, whose rails and
# straps are alike, so that the two edges of a level match exactly.
proc edge_bundle_slots {count} {
  global edge_pin_low edge_pin_high edge_band_high
  set slots [concat \
    [thin_slots M2 [edge_slots M2 east $edge_pin_low $edge_band_high] 2] \
    [thin_slots M4 [edge_slots M4 east $edge_pin_low $edge_band_high] 1] \
    [thin_slots M6 [edge_slots M6 east $edge_pin_low $edge_pin_high] 2]]
  set slots [lsort -real -index 1 $slots]
  if {$count > [llength $slots]} {
    error "edge bundles need $count slots, the edge has [llength $slots]"
  }
  set picked {}
  for {set i 0} {$i < $count} {incr i} {
    lappend picked [lindex $slots [expr {$i * [llength $slots] / $count}]]
  }
  return $picked
}

# Ports of each bundle on one side of a level, valid first, then the bits
# from bit 0
proc bundle_ports {prefix bundle} {
  switch $bundle {
    beat     { return [concat [port_bits ${prefix}beat_valid] [port_bits ${prefix}beat]] }
    pass     { return [concat [port_bits ${prefix}pass_valid] [port_bits ${prefix}pass]] }
    drain    { return [concat [port_bits ${prefix}drain_valid] [port_bits ${prefix}drain]] }
    cmd_pass { return [concat [port_bits ${prefix}cmd_pass_valid] [port_bits ${prefix}cmd_pass] \
                              [port_bits ${prefix}credit_pass]] }
    cmd      { return [concat [port_bits ${prefix}cmd_valid] [port_bits ${prefix}cmd] \
                              [port_bits ${prefix}credit]] }
  }
}

# Slot indices of each bundle, sized by the ports of a full edge
proc bundle_ranges {prefix} {
  global bundle_order
  set longest 0
  foreach bundle $bundle_order {
    set count($bundle) [llength [bundle_ports $prefix $bundle]]
    set longest [expr {max($longest, $count($bundle))}]
    dict set ranges $bundle {}
  }
  set next 0
  for {set bit 0} {$bit < $longest} {incr bit} {
    foreach bundle $bundle_order {
      if {$bit < $count($bundle)} {
        dict lappend ranges $bundle $next
        incr next
      }
    }
  }
  dict set ranges total $next
  return $ranges
}

proc place_bundles {edge prefix ranges bundles} {
  set slots [edge_bundle_slots [dict get $ranges total]]
  foreach bundle $bundles {
    place_on_slots [bundle_ports $prefix $bundle] \
      [lmap index [dict get $ranges $bundle] { lindex $slots $index }] $edge
  }
}

# Clock, reset, port enable and scan on the north edge, the first port (clk)
# at the middle and the others alternately west and east of it
proc place_control_pins {ports} {
  global die_width
  set slots [edge_slots M5 north 0 $die_width]
  set middle [lsearch -sorted -real -bisect $slots [expr {$die_width / 2}]]
  set picked [list [list M5 [lindex $slots $middle]]]
  for {set i 1} {[llength $picked] < [llength $ports]} {incr i} {
    foreach side {-1 1} {
      set index [expr {$middle + $side * 4 * $i}]
      if {$index >= 0 && $index < [llength $slots] && [llength $picked] < [llength $ports]} {
        lappend picked [list M5 [lindex $slots $index]]
      }
    }
  }
  place_on_slots $ports $picked north
}


# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------
if {$level eq "rce_slice"} {
  set ranges [bundle_ranges inner_]

  # Inner edge east (mirrored for slices 2 and 3), outer edge west
  place_bundles east inner_ $ranges $bundle_order
  place_bundles west outer_ $ranges {beat drain cmd}

  # Handler port under the port station, spread evenly over the middle half
  # of the south edge. On every M5 track (a whole-number step of one), the
  # top's wires to them jogged on M6 into their neighbours (R17).
  set handler_ports [concat h_valid h_ready [port_bits h_data] [port_bits h_desc]]
  set handler_slots [edge_slots M5 south [expr {$die_width / 4}] [expr {3 * $die_width / 4}]]
  set handler_picked {}
  for {set i 0} {$i < [llength $handler_ports]} {incr i} {
    lappend handler_picked [list M5 [lindex $handler_slots [expr {$i * [llength $handler_slots] / [llength $handler_ports]}]]]
  }
  place_on_slots $handler_ports $handler_picked south

  # clk at the middle of the north edge, where the top's trunk has its tap
  set control_ports [concat clk rst_n port_open scan_en test_mode [port_bits scan_in] [port_bits scan_out]]
  place_control_pins $control_ports
}

# ----------------------------------------------------------------------------
# Sequencer
# ----------------------------------------------------------------------------
if {$level eq "rce_sequencer"} {
  set ranges [bundle_ranges west_]
  place_bundles west west_ $ranges $bundle_order
  place_bundles east east_ $ranges $bundle_order

  # Result port across the north edge, clear of the middle where clk enters,
  # and the configuration requests at its east end, toward the APB block in
  # the sensor bay
  set result_ports [concat res_valid res_ready [port_bits res_data] [port_bits res_desc]]
  set config_ports {}
  foreach name {cfg_valid cfg_kind cfg_addr cfg_wdata cfg_op cfg_mask cfg_lines cfg_dtype
                cfg_done cfg_rdata cfg_error} {
    set config_ports [concat $config_ports [port_bits $name]]
  }
  set middle     [expr {$die_width / 2}]
  set config_end [expr {$die_width - $edge_strip_width - 8.0}]
  set half       [expr {[llength $result_ports] / 2}]
  place_on_slots [lrange $result_ports 0 [expr {$half - 1}]] \
    [spread_slots M5 north 2.0 [expr {$middle - 8.0}] $half] north
  place_on_slots [lrange $result_ports $half end] \
    [spread_slots M5 north [expr {$middle + 8.0}] [expr {$config_end - 2.0}] \
      [expr {[llength $result_ports] - $half}]] north
  place_on_slots $config_ports \
    [spread_slots M5 north $config_end [expr {$die_width - 2.0}] [llength $config_ports]] north

  set control_ports [concat clk rst_n port_open scan_en test_mode [port_bits scan_in] [port_bits scan_out]]
  place_control_pins $control_ports
}

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
# Handler ports go on the south edge straight under their slice's pins, and
# result ports on the north edge straight over the sequencer's, each on the
# nearest free track of the same layer.
proc place_over_blocks {ports edge layer} {
  global die_width
  set slots [edge_slots $layer $edge 0 $die_width]
  set taken [dict create]
  set wanted {}
  foreach port $ports {
    set bterm [[ord::get_db_block] findBTerm $port]
    set net [$bterm getNet]
    set x ""
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}]
        break
      }
    }
    if {$x eq ""} { error "port $port reaches no block pin" }
    lappend wanted [list $x $port]
  }
  set picked {}
  set ordered {}
  foreach item [lsort -real -index 0 $wanted] {
    lassign $item x port
    set index [lsearch -sorted -real -bisect $slots $x]
    set best -1
    for {set reach 0} {$reach < [llength $slots]} {incr reach} {
      foreach candidate [list [expr {$index - $reach}] [expr {$index + 1 + $reach}]] {
        if {$candidate >= 0 && $candidate < [llength $slots] && ![dict exists $taken $candidate]} {
          set best $candidate
          break
        }
      }
      if {$best >= 0} break
    }
    dict set taken $best 1
    lappend ordered $port
    lappend picked [list $layer [lindex $slots $best]]
  }
  place_on_slots $ordered $picked $edge
}

if {$level eq "rce_top"} {
  set handler_ports {}
  foreach port {0 1 2 3} {
    set handler_ports [concat $handler_ports h${port}_valid h${port}_ready \
      [port_bits h${port}_data] [port_bits h${port}_desc]]
  }
  place_over_blocks $handler_ports south M5
  place_over_blocks [concat res_valid res_ready [port_bits res_data] [port_bits res_desc]] north M5

  # Clocks, resets, APB, alarm and scan on the west edge, clk at the north
  # end where the trunk in the north channel starts
  set west_ports [concat clk rst_n scan_en test_mode [port_bits scan_in] [port_bits scan_out] alarm \
    pclk presetn apb_sel apb_enable apb_write [port_bits apb_addr] [port_bits apb_wdata] \
    [port_bits apb_rdata] apb_ready apb_slverr sns_clk sns_rst_n]
  set west_slots [lsort -real -decreasing -index 1 \
    [spread_slots M4 west $south_channel [expr {$die_height - 2.0}] [llength $west_ports]]]
  place_on_slots $west_ports $west_slots west
}
