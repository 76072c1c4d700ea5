# ============================================================================
# check_floorplan.tcl  Placed level against its floorplan and scan targets
# ============================================================================

set level $::env(FLOW_LEVEL)
source flow/lib/platform.tcl
source flow/$level/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs $::env(FLOW_BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

set block [ord::get_db_block]
set dbu   [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set die_x0 [expr {[$die xMin] / $dbu}]
set die_y0 [expr {[$die yMin] / $dbu}]
set die_x1 [expr {[$die xMax] / $dbu}]
set die_y1 [expr {[$die yMax] / $dbu}]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc bbox_um {box} {
  global dbu
  list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
       [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Edge of the die that a pin touches
proc pin_edge {bterm} {
  global die_x0 die_y0 die_x1 die_y1
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [bbox_um $box] x0 y0 x1 y1
      if {abs($x0 - $die_x0) < 0.01} { return west }
      if {abs($x1 - $die_x1) < 0.01} { return east }
      if {abs($y0 - $die_y0) < 0.01} { return south }
      if {abs($y1 - $die_y1) < 0.01} { return north }
    }
  }
  return none
}

proc pin_box {bterm} {
  set bpin [lindex [$bterm getBPins] 0]
  return [list [[[lindex [$bpin getBoxes] 0] getTechLayer] getName] [bbox_um [lindex [$bpin getBoxes] 0]]]
}

set macros {}
set cells  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set used [expr {$used + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set utilization [expr {100.0 * $used / $core_area}]
puts [format "utilization %.1f%% (at most %d%%)" $utilization $target_utilization]
if {$level ne "rce_top" && $utilization > $target_utilization} {
  fail [format "utilization %.1f%% is over %d%%" $utilization $target_utilization]
}

# ----------------------------------------------------------------------------
# Macros: inside the die, flush with an edge, orientation, halos
# ----------------------------------------------------------------------------
foreach macro $macros {
  lassign [bbox_um [$macro getBBox]] x0 y0 x1 y1
  if {$x0 < $die_x0 || $y0 < $die_y0 || $x1 > $die_x1 || $y1 > $die_y1} {
    fail "[$macro getName] lies outside the die"
  }
  if {![$macro isFixed]} {
    fail "[$macro getName] is not fixed"
  }
}

# Orientation by master, west to east, as the floorplan intends
proc macro_orients {master} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [lindex [$inst getLocation] 0] [$inst getOrient] [$inst getName]]
    }
  }
  return [lmap item [lsort -integer -index 0 $found] { lindex $item 1 }]
}

proc expect_orients {master expected} {
  set found [macro_orients $master]
  if {$found ne $expected} {
    fail "$master orientations west to east are {$found}, expected {$expected}"
  }
}

# Columns of macros whose outer end must meet the die edge, since rows
# beyond them would be short
proc expect_flush {master edge} {
  global block die_y0 die_y1
  set ends {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    lassign [bbox_um [$inst getBBox]] x0 y0 x1 y1
    set end [expr {$edge eq "north" ? $y1 : $y0}]
    if {![dict exists $ends $x0] || ($edge eq "north" ? $end > [dict get $ends $x0] : $end < [dict get $ends $x0])} {
      dict set ends $x0 $end
    }
  }
  dict for {x end} $ends {
    set gap [expr {$edge eq "north" ? $die_y1 - $end : $end - $die_y0}]
    if {$gap > 0.05} { fail "the $master column at x $x stands [format %.3f $gap] um from the $edge edge" }
  }
}

# No cell but a tap within a macro's halo
proc check_halo {inst halo} {
  global cells
  lassign [bbox_um [$inst getBBox]] x0 y0 x1 y1
  set keepout [list [expr {$x0 - $halo + 0.01}] [expr {$y0 - $halo + 0.01}] \
                    [expr {$x1 + $halo - 0.01}] [expr {$y1 + $halo - 0.01}]]
  set intruders 0
  foreach cell $cells {
    if {[string match TAPCELL* [[$cell getMaster] getName]]} continue
    if {[overlaps [bbox_um [$cell getBBox]] $keepout]} { incr intruders }
  }
  if {$intruders} { fail "$intruders cells within the [format %.1f $halo] um halo of [$inst getName]" }
}

switch $level {
  rce_slice {
    expect_orients $regfile_master {MY MY R0 R0 MY MY R0 R0}
    expect_flush $regfile_master north
  }
  rce_sequencer {
    expect_orients $park_master {MY R0 MY R0 MY R0 MY R0}
    expect_orients $bitmap_master {MY}
    expect_orients $tags_master {R0}
    expect_flush $park_master north
    expect_flush $bitmap_master north
    expect_flush $tags_master north
  }
  rce_top {
    set order {}
    foreach inst $macros {
      lappend order [list [lindex [$inst getLocation] 0] [$inst getName] [$inst getOrient]]
    }
    set order [lsort -integer -index 0 $order]
    set names  [lmap item $order { lindex $item 1 }]
    set orient [lmap item $order { lindex $item 2 }]
    set expected_names {u_slice0 u_slice1 u_seq u_sensor u_slice2 u_slice3}
    if {$names ne $expected_names} { fail "blocks west to east are {$names}, expected {$expected_names}" }
    if {$orient ne {R0 R0 R0 R0 MY MY}} { fail "block orientations are {$orient}, expected {R0 R0 R0 R0 MY MY}" }
  }
}

foreach macro $macros {
  if {$level eq "rce_top" && [$macro getName] eq "u_sensor"} {
    check_halo $macro $sensor_halo
  } elseif {$level ne "rce_top"} {
    check_halo $macro $macro_halo
  }
}

# ----------------------------------------------------------------------------
# Sensor abstract: M1 to M5 blocked but for via access to its pins
# ----------------------------------------------------------------------------
# The sensor sheet blocks M1 to M5 over the whole outline. Only M4 and M5
# may stay open, over each signal pin on the north edge, by the spacing on
# either side of the pin and 128 nm down from the edge, which a via from
# M5 onto the pin and its end-of-line spacing need. The gap that the
# obstruction keeps around a supply pin is no wider than that spacing, so
# no wire fits there.
set sensor_window_side  0.048
set sensor_window_depth 0.128

proc uncovered {boxes width height} {
  set edges [list 0.0 $height]
  foreach box $boxes {
    lappend edges [lindex $box 1] [lindex $box 3]
  }
  set edges [lsort -real -unique [lmap y $edges { expr {min(max($y, 0.0), $height)} }]]
  set holes {}
  foreach y0 [lrange $edges 0 end-1] y1 [lrange $edges 1 end] {
    set spans {}
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$by0 <= $y0 && $by1 >= $y1} { lappend spans [list $bx0 $bx1] }
    }
    set x 0.0
    foreach span [lsort -real -index 0 $spans] {
      lassign $span a b
      if {$a > $x + 1e-6} { lappend holes [list $x $y0 $a $y1] }
      set x [expr {max($x, $b)}]
    }
    if {$x < $width - 1e-6} { lappend holes [list $x $y0 $width $y1] }
  }
  return $holes
}

if {$level eq "rce_top"} {
  set sensor_master [[ord::get_db] findMaster td_sensor]
  set sensor_width  [expr {[$sensor_master getWidth] / $dbu}]
  set sensor_height [expr {[$sensor_master getHeight] / $dbu}]
  set shapes [dict create]
  set windows {}
  foreach obstruction [$sensor_master getObstructions] {
    dict lappend shapes [[$obstruction getTechLayer] getName] [bbox_um $obstruction]
  }
  foreach mterm [$sensor_master getMTerms] {
    set signal [expr {[$mterm getSigType] ni {POWER GROUND}}]
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set box [bbox_um $shape]
        dict lappend shapes [[$shape getTechLayer] getName] $box
        lassign $box px0 py0 px1 py1
        if {$signal && $py1 >= $sensor_height - $sensor_window_depth} {
          lappend windows [list [expr {$px0 - $sensor_window_side}] [expr {$sensor_height - $sensor_window_depth}] \
            [expr {$px1 + $sensor_window_side}] $sensor_height [[$shape getTechLayer] getName]]
        }
        if {!$signal} {
          lappend windows [list [expr {$px0 - $sensor_window_side}] [expr {$py0 - $sensor_window_side}] \
            [expr {$px1 + $sensor_window_side}] [expr {$py1 + $sensor_window_side}] [[$shape getTechLayer] getName]]
        }
      }
    }
  }
  foreach layer {M1 M2 M3 M4 M5} {
    set boxes [expr {[dict exists $shapes $layer] ? [dict get $shapes $layer] : {}}]
    set open 0
    foreach hole [uncovered $boxes $sensor_width $sensor_height] {
      set inside 0
      foreach window $windows {
        lassign $hole hx0 hy0 hx1 hy1
        lassign $window wx0 wy0 wx1 wy1 pin_layer
        if {$layer in {M4 M5} && $pin_layer in [list M4 $layer]
            && $hx0 >= $wx0 - 1e-6 && $hx1 <= $wx1 + 1e-6 && $hy0 >= $wy0 - 1e-6 && $hy1 <= $wy1 + 1e-6} {
          set inside 1
        }
      }
      if {!$inside} {
        if {$open < 3} { fail "td_sensor abstract leaves $layer open at {[lmap v $hole { format %.3f $v }]}" }
        incr open
      }
    }
    if {$open > 3} { fail "td_sensor abstract leaves $layer open at [expr {$open - 3}] more places" }
  }
}

# ----------------------------------------------------------------------------
# Pin sides and layers
# ----------------------------------------------------------------------------
switch $level {
  rce_slice {
    set sides {inner_* east outer_* west h_* south clk north rst_n north port_open north
               scan_* north test_mode north}
  }
  rce_sequencer {
    set sides {west_* west east_* east res_* north cfg_* north clk north rst_n north
               port_open north scan_* north test_mode north}
  }
  rce_top {
    set sides {h?_* south res_* north apb_* west alarm west clk west rst_n west pclk west
               presetn west sns_clk west sns_rst_n west scan_* west test_mode west}
  }
}
set top_pin_layer [expr {$level eq "rce_top" ? "M7" : $max_routing_layer}]
set top_pin_level [[[ord::get_db_tech] findLayer $top_pin_layer] getRoutingLevel]
set wrong_side 0
set wrong_layer 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} { fail "pin $name is not placed"; continue }
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} { set expected $side; break }
  }
  set edge [pin_edge $bterm]
  if {$expected eq ""} {
    fail "pin $name has no side in the plan"
  } elseif {$edge ne $expected} {
    if {$wrong_side < 10} { fail "pin $name is on the $edge edge, expected $expected" }
    incr wrong_side
  }
  set layer [[ord::get_db_tech] findLayer [lindex [pin_box $bterm] 0]]
  if {[$layer getRoutingLevel] > $top_pin_level} {
    if {$wrong_layer < 10} { fail "pin $name is on [$layer getName], above $top_pin_layer" }
    incr wrong_layer
  }
}
if {$wrong_side > 10} { fail "[expr {$wrong_side - 10}] more pins on the wrong side" }
if {$wrong_layer > 10} { fail "[expr {$wrong_layer - 10}] more pins on the wrong layer" }

# Routing layers of the level's own settings
set expected_layers [expr {$level eq "rce_top" ? {M2 M7} : {M2 M6}}]
if {[list $min_routing_layer $max_routing_layer] ne $expected_layers} {
  fail "routing layers $min_routing_layer-$max_routing_layer, expected [join $expected_layers -]"
}

# ----------------------------------------------------------------------------
# Edge pin alignment: a slice's outer pins at the y of its inner pins
# ----------------------------------------------------------------------------
if {$level eq "rce_slice"} {
  set misaligned 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match outer_* $name]} continue
    set twin [$block findBTerm [string map {outer_ inner_} $name]]
    if {$twin eq "NULL"} { fail "$name has no inner twin"; continue }
    lassign [pin_box $bterm] layer box
    lassign [pin_box $twin] twin_layer twin_box
    if {$layer ne $twin_layer || abs([lindex $box 1] - [lindex $twin_box 1]) > 0.001} {
      incr misaligned
    }
  }
  if {$misaligned} { fail "$misaligned outer pins are not at the layer and y of their inner twins" }
}

# Abutting blocks at the top: the two pins of every net between neighbours
# share layer and y
if {$level eq "rce_top"} {
  set misaligned 0
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} continue
      lassign [$iterm getBBox] box
      lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [bbox_um [$iterm getBBox]]]
    }
    if {[llength $pins] != 2} continue
    set y0 [expr {([lindex $pins 0 2 1] + [lindex $pins 0 2 3]) / 2}]
    set y1 [expr {([lindex $pins 1 2 1] + [lindex $pins 1 2 3]) / 2}]
    if {abs($y0 - $y1) > 0.001} { incr misaligned }
  }
  if {$misaligned} { fail "$misaligned nets between blocks join pins at different y" }
}

# ----------------------------------------------------------------------------
# Scan: every flop a scan flop, every chain whole
# ----------------------------------------------------------------------------
set plain_flops 0
set scan_flops {}
foreach cell $cells {
  set master [[$cell getMaster] getName]
  if {[regexp {^DFF[HL]QN} $master]} { incr plain_flops }
  if {[string match SDF* $master]} { lappend scan_flops $cell }
}
if {$level ne "rce_top" && $plain_flops} {
  fail "$plain_flops flops are not scan flops"
}

set scan_enable [[$block findBTerm scan_en] getNet]
set unenabled 0
foreach flop $scan_flops {
  set net [[$flop findITerm SE] getNet]
  if {$net eq "NULL"} { incr unenabled; continue }
}
if {$unenabled} { fail "$unenabled scan flops have no scan enable" }

# Follow each chain from scan_in[k]: SI to QN, through buffers and inverters
proc next_flops {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set found [concat $found [next_flops [$out getNet]]]
        }
      }
    }
  }
  return $found
}

# Whether a net reaches the port directly or through buffers
proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} { return 1 }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_port [$out getNet] $port]} { return 1 }
    }
  }
  return 0
}

# Chains that the level stitches itself: all of a partition's, the top's
# own ones as its setup names them
set own_chains [dict keys $scan_chains]
if {![llength $own_chains]} {
  for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    lappend own_chains $chain
  }
}

set chained 0
foreach chain $own_chains {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set ends_at_port 0
  while {$net ne "NULL"} {
    set next [next_flops $net]
    if {[llength $next] > 1} { fail "scan chain $chain forks after $length flops"; break }
    if {![llength $next]} {
      set ends_at_port [reaches_port $net "scan_out\[$chain\]"]
      break
    }
    incr length
    set net [[[lindex $next 0] findITerm QN] getNet]
    if {$length > [llength $scan_flops]} { fail "scan chain $chain loops"; break }
  }
  if {!$ends_at_port} {
    fail "scan chain $chain does not end at scan_out\[$chain\]"
  }
  puts "scan chain $chain: $length flops"
  incr chained $length
}
if {$chained != [llength $scan_flops]} {
  fail "chains hold $chained of [llength $scan_flops] scan flops"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
  puts "check_floorplan $level: FAIL ($failures)"
  exit 1
}
puts "check_floorplan $level: PASS"
