# ============================================================================
# clock_gates.tcl      Clock gates split by place, ahead of the clock tree
# ============================================================================

# A clock gate that feeds a whole queue entry (531 flops) takes its clock
# at the top of a subtree of three or four buffer levels, about 230 ps ahead
# of the registers' mean arrival, while the edge bundle's valid that enables
# it is budgeted against that mean. Copies of the gate, each over the
# registers of one part of the area, stand one level above the leaves, and
# each copy takes the same clock, enable and test enable. A copy counts as
# the same gate in every function, so the registers keep their next state.

# Sinks of a net: the input pins that it drives
proc clock_gate_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  return $sinks
}

# Splits a list of {iterm x y} in two along its wider spread, until no part
# holds more than limit.
proc clock_gate_parts {points limit} {
  if {[llength $points] <= $limit} { return [list $points] }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set x_spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_spread [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$x_spread >= $y_spread ? 1 : 2}]
  set sorted [lsort -integer -index $index $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clock_gate_parts [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [clock_gate_parts [lrange $sorted $half end] $limit]]
}

# Splits every clock gate of the given masters that drives more than
# max_sinks pins, and gives every gate the master new_master (same function
# and pins). Returns the number of copies made.
proc split_clock_gates {pattern new_master max_sinks {test_pin SE} {buffer_cell BUFx2_ASAP7_75t_R}} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set master [$db findMaster $new_master]
  if {$master eq "NULL"} { error "clock_gates: no master $new_master" }
  set buffer_master [$db findMaster $buffer_cell]
  if {$buffer_master eq "NULL"} { error "clock_gates: no master $buffer_cell" }

  set gates {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} { lappend gates $inst }
  }
  if {![llength $gates]} { error "clock_gates: no clock gate matches $pattern" }

  set copies 0
  set largest 0
  set moved {}
  foreach gate $gates {
    $gate swapMaster $master
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} { error "clock_gates: [$gate getName] drives nothing" }
    set sinks [clock_gate_sinks $net]
    set points [lmap iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      list $iterm $x $y
    }]
    set parts [clock_gate_parts $points $max_sinks]
    set inputs {}
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }

    # The test enable reaches the gate and its copies through a buffer of
    # their own, so that the scan enable tree's leaf keeps its fanout.
    if {[llength $parts] > 1 && [dict exists $inputs $test_pin]} {
      set buffer [odb::dbInst_create $block $buffer_master "[$gate getName]_test_buffer"]
      [$buffer findITerm A] connect [dict get $inputs $test_pin]
      set test_net [odb::dbNet_create $block "[$gate getName]_test_enable"]
      [$buffer findITerm Y] connect $test_net
      set test_iterm [$gate findITerm $test_pin]
      $test_iterm disconnect
      $test_iterm connect $test_net
      dict set inputs $test_pin $test_net
      lassign [$gate getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      dict set moved [$buffer getName] 1
    }

    # The first part stays on the gate itself, which moves to its centre.
    set number 0
    foreach part $parts {
      set xs [lmap point $part { lindex $point 1 }]
      set ys [lmap point $part { lindex $point 2 }]
      set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
      set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
      if {$number == 0} {
        $gate setLocation $x $y
        dict set moved [$gate getName] 1
      } else {
        set name "[$gate getName]_part$number"
        set copy [odb::dbInst_create $block $master $name]
        dict for {pin input} $inputs {
          [$copy findITerm $pin] connect $input
        }
        set part_net [odb::dbNet_create $block "[$net getName]_part$number"]
        $part_net setSigType CLOCK
        [$copy findITerm GCLK] connect $part_net
        foreach point $part {
          set iterm [lindex $point 0]
          $iterm disconnect
          $iterm connect $part_net
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        dict set moved [$copy getName] 1
        incr copies
      }
      set largest [expr {max($largest, [llength $part])}]
      incr number
    }
  }
  # Only the gates, their copies and the test enable buffers move into
  # legal places. Legalizing them among free cells had pushed two result
  # port buffers 60 um from their pins.
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $moved [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  puts "clock_gates: [llength $gates] gates on $new_master, $copies copies, at most $largest sinks each"
  return $copies
}
