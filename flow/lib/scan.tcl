# ============================================================================
# scan.tcl             Scan flop swap and chain stitching
# ============================================================================

# Clock port that reaches a flop, through buffers and clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# ASAP7 has a scan twin of every QN flop of the same drive (SDFH for DFFHQN,
# SDFL for DFFLQN), with D, CLK and QN in place and SE and SI added. The
# twin has only QN as well, so a chain inverts from flop to flop. The
# database can't swap masters with unlike pin counts, so each flop is
# rebuilt under its own name. With clocks given, only their flops change.
proc swap_scan_flops {{clocks {}}} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> edge drive vt]} continue
    if {[llength $clocks] && [clock_port $inst] ni $clocks} continue
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} { error "no scan twin of $master" }

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    # The twin takes the flop's place in a placement group, if any
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    if {$group ne "NULL"} {
      $group addInst $flop
    }
    dict for {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops"
}

# Flops in serpentine order over horizontal bands of 10 um, falling-edge
# flops first, so that a chain never passes a bit twice in one cycle. The
# flops behind one clock gate stay together, in gates taken from west to
# east. Neighbours behind different gates see their clocks up to 60 ps
# apart, and a chain that alternated between them (the queue entries stand
# interleaved bit by bit) needed about 45,000 hold buffers (R17).
proc serpentine {flops} {
  set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
  set band [expr {10 * $dbu}]
  set sum_x [dict create]
  set count [dict create]
  foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    set clock [expr {$net eq "NULL" ? "" : [$net getName]}]
    lassign [$inst getLocation] x y
    dict incr count $clock
    dict set sum_x $clock [expr {[dict exists $sum_x $clock] ? [dict get $sum_x $clock] + $x : $x}]
  }
  set keyed {}
  foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    set clock [expr {$net eq "NULL" ? "" : [$net getName]}]
    set group [expr {[dict get $sum_x $clock] / [dict get $count $clock]}]
    lassign [$inst getLocation] x y
    set row  [expr {$y / $band}]
    set edge [expr {[string match SDFL* [[$inst getMaster] getName]] ? 0 : 1}]
    lappend keyed [list $edge $group $clock $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set keyed [lsort -integer -index 4 $keyed]
  set keyed [lsort -integer -index 3 $keyed]
  set keyed [lsort -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed { lindex $item 5 }]
}

# One chain from scan_in[chain] through the flops, QN into SI, to
# scan_out[chain], which replaces the RTL's tie-off there.
proc stitch_chain {chain flops} {
  set block [ord::get_db_block]
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set feed [$in_term getNet]
  if {$feed eq "NULL"} {
    set feed [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_term connect $feed
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $feed
    set feed [[$flop findITerm QN] getNet]
    if {$feed eq "NULL"} {
      set feed [odb::dbNet_create $block "[$flop getName]_scan_q"]
      [$flop findITerm QN] connect $feed
    }
  }

  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set out_net  [$out_term getNet]
  if {$out_net ne "NULL"} {
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} { remove_tie_off [$iterm getInst] }
    }
  }
  $out_term connect $feed
  if {$out_net ne "NULL" && ![llength [$out_net getITerms]] && ![llength [$out_net getBTerms]]} {
    odb::dbNet_destroy $out_net
  }
}

# Removes a tie cell, or a buffer behind one, together with every tie cell
# and net that nothing reads after it.
proc remove_tie_off {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set readers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr readers }
    }
    if {$readers || [llength [$net getBTerms]]} continue
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
    }
    odb::dbNet_destroy $net
  }
}

# Chains by location after global placement. With chains given as pairs of
# chain index and clock port, each clock's scan flops form one chain.
# Otherwise every scan flop goes into one of as many chains of equal length
# as there are scan_in ports.
# A chain must not end on a synchronizer's first stage, whose output is
# then the scan output: such a flop moves ahead of the last other flop.
proc away_from_end {flops} {
  set last [expr {[llength $flops] - 1}]
  for {set i $last} {$i > 0} {incr i -1} {
    if {![string match {*stage1_q*} [[lindex $flops $i] getName]]} break
  }
  if {$i == $last || $i == 0} { return $flops }
  set moved [lrange $flops $i+1 end]
  return [concat [lrange $flops 0 $i-1] $moved [list [lindex $flops $i]]]
}

proc stitch_scan_chains {{chains {}}} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { lappend flops $inst }
  }

  if {[llength $chains]} {
    foreach {chain clock} $chains {
      set members {}
      foreach flop $flops {
        if {[clock_port $flop] eq $clock} { lappend members $flop }
      }
      stitch_chain $chain [away_from_end [serpentine $members]]
      puts "scan: chain $chain holds the [llength $members] scan flops of $clock"
    }
    return
  }

  set count 0
  while {[$block findBTerm "scan_in\[$count\]"] ne "NULL"} {
    incr count
  }
  set ordered [serpentine $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * [llength $ordered] / $count}]
    set last  [expr {($chain + 1) * [llength $ordered] / $count - 1}]
    stitch_chain $chain [away_from_end [lrange $ordered $first $last]]
  }
  puts "scan: [llength $ordered] scan flops in $count chains"
}
