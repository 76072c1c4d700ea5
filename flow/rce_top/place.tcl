# ============================================================================
# place.tcl            Top placement: reset copies beside their partitions
# ============================================================================

# The last reset and port-gate registers have one copy per partition. The
# placer leaves them near their common source at the west end, so each is
# moved, with the inverter or buffers behind it, beside the partition pin
# that it drives. The long wire then lies on
# the path into the copy, which has a whole cycle, and not on the path into
# the partition, which has only the partition's input budget.
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![string match {u_core_reset.partition_rst_q*} [$inst getName]] &&
      ![string match {u_core_reset.port_open_q*} [$inst getName]]} {
    continue
  }
  set output [$inst findITerm QN]
  if {$output eq "NULL"} {
    set output [$inst findITerm Q]
  }
  # Follow the output through the inverter or buffers that synthesis put
  # after the flop, to the block pin at the end.
  set target ""
  set chain [list $inst]
  set frontier [list [$output getNet]]
  for {set depth 0} {$depth < 4 && $target eq "" && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[[$load getMaster] isBlock]} {
          set target $iterm
          break
        }
        lappend chain $load
        foreach load_output [$load getITerms] {
          if {[$load_output isOutputSignal] && [$load_output getNet] ne "NULL"} {
            lappend next [$load_output getNet]
          }
        }
      }
      if {$target ne ""} {
        break
      }
    }
    set frontier $next
  }
  if {$target eq ""} {
    continue
  }
  # Into the channel on the pin's side of the block
  set box [[$target getInst] getBBox]
  set pin [$target getBBox]
  set x [expr {[$pin xMin]}]
  if {[$pin yMin] + [$pin yMax] < [$box yMin] + [$box yMax]} {
    set y [expr {[$box yMin] - 4 * $dbu}]
  } else {
    set y [expr {[$box yMax] + 2 * $dbu}]
  }
  foreach cell $chain {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
}

# Ports that lead straight to a partition pin keep one wire and no buffer:
# the partition buffers its own inputs, and the top's port buffers, spread
# along the south channel, turned the handler bundles sideways there.
set direct 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  set to_blocks 1
  foreach iterm $iterms {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set to_blocks 0
      break
    }
  }
  if {$to_blocks} {
    $net setDoNotTouch 1
    incr direct
  }
}
puts "place: $direct ports wired straight to partition pins"
