# ============================================================================
# vt_swap.tcl          SLVT swap on failing setup paths of a routed level
# ============================================================================

# Every flavour of a cell has the same outline and pins, so a swap needs no
# new routing. Cells are swapped on the worst path to each failing endpoint,
# from the launching register to the endpoint, the clock network excluded.
# A cell whose pins on the path have less than hold_margin of hold slack at
# any corner is left alone. Where a round takes hold below its start or
# below hold_floor, its swaps on the failing hold paths are undone, and the
# whole round if hold is still short.

proc vt_faster_master {master} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> base]} {
    return ""
  }
  set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$faster eq "NULL"} {
    return ""
  }
  return $faster
}

proc vt_slvt_share {block} {
  set total 0
  set fast  0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} continue
    if {[[$inst getMaster] getType] ne "CORE"} continue
    incr total
    if {$flavour eq "SL"} {
      incr fast
    }
  }
  return [expr {$total ? 100.0 * $fast / $total : 0.0}]
}

proc vt_figures {} {
  return [format "setup %.1f ps, TNS %.1f ns, hold %.1f ps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

proc swap_failing_paths_to_slvt {hold_margin hold_floor max_share rounds} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set start_hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set hold_limit [expr {min($start_hold, $hold_floor)}]
  set swapped_total 0
  puts "eco: SLVT swap, start, [vt_figures], SLVT [format %.1f [vt_slvt_share $block]]%"

  for {set round 1} {$round <= $rounds} {incr round} {
    set path_ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max 0]
    if {![llength $path_ends]} break

    # Cells on the data path, each marked 0 if any of its pins there lacks
    # hold slack
    set candidates [dict create]
    foreach path_end $path_ends {
      set on_data 0
      foreach pin [lreverse [[$path_end path] pins]] {
        set name [get_full_name $pin]
        set split [string last / $name]
        if {$split < 0} {
          if {$name ni $clock_ports} {
            set on_data 1
          }
          continue
        }
        set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
          set on_data 1
          continue
        }
        set launching [expr {[[$inst getMaster] isSequential] && !$on_data}]
        if {[[$inst getMaster] isSequential]} {
          set on_data 1
        }
        if {!$on_data || [$inst isDoNotTouch]} continue
        if {[[$inst getMaster] isSequential] && !$launching} continue
        set hold [get_property $pin slack_min]
        set fit [expr {$hold eq "" || $hold >= $hold_margin}]
        if {$launching} {
          foreach term [$inst getITerms] {
            if {[$term getNet] eq "NULL" || !([$term isInputSignal] || [$term isOutputSignal])} continue
            set term_hold [get_property [get_pins [$inst getName]/[[$term getMTerm] getName]] slack_min]
            if {$term_hold ne "" && $term_hold < $hold_margin} {
              set fit 0
            }
          }
        }
        set key [$inst getName]
        if {![dict exists $candidates $key] || !$fit} {
          dict set candidates $key $fit
        }
      }
    }

    # Swap, and undo the round if hold suffers
    set undo {}
    dict for {name fit} $candidates {
      if {!$fit} continue
      set inst   [$block findInst $name]
      set faster [vt_faster_master [$inst getMaster]]
      if {$faster eq ""} continue
      lappend undo [list $inst [$inst getMaster]]
      $inst swapMaster $faster
    }
    if {![llength $undo]} break

    # Swaps in series can take more hold than each pin's margin. Those on
    # the hold paths that fall under the limit go back first, and the whole
    # round only if that is not enough.
    set swapped [dict create]
    foreach item $undo {
      dict set swapped [[lindex $item 0] getName] [lindex $item 1]
    }
    for {set pass 1} {$pass <= 5 && [sta::worst_slack_cmd min] * 1e12 < $hold_limit} {incr pass} {
      set restored 0
      foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
          -slack_max $hold_limit] {
        foreach pin [[$path_end path] pins] {
          set name [get_full_name $pin]
          set split [string last / $name]
          if {$split < 0} continue
          set inst_name [string range $name 0 [expr {$split - 1}]]
          if {![dict exists $swapped $inst_name]} continue
          [$block findInst $inst_name] swapMaster [dict get $swapped $inst_name]
          dict unset swapped $inst_name
          incr restored
        }
      }
      puts "eco: SLVT swap, round $round, $restored cells back on hold paths"
      if {!$restored} break
    }
    set undo [lmap item $undo {
      if {![dict exists $swapped [[lindex $item 0] getName]]} continue
      set item
    }]
    if {[sta::worst_slack_cmd min] * 1e12 < $hold_limit} {
      foreach item $undo {
        lassign $item inst master
        $inst swapMaster $master
      }
      puts "eco: SLVT swap, round $round undone, it took hold below [format %.1f $hold_limit] ps"
      break
    }
    if {![llength $undo]} break
    incr swapped_total [llength $undo]
    set share [vt_slvt_share $block]
    puts "eco: SLVT swap, round $round, [llength $path_ends] failing endpoints, [llength $undo] cells,\
      [vt_figures], SLVT [format %.1f $share]%"
    if {$share >= $max_share} break
  }
  puts "eco: SLVT swap, $swapped_total cells swapped"
}

# Drivers of nets whose slew is within the margin of the limit go to SLVT,
# since sign-off's extraction reads some slews a few ps over the flow's
# (the sequencer's test enable buffers of the split clock gates, 324 ps
# against 320 in R26). The constraints are read again by the next stage.
proc swap_slow_drivers_to_slvt {slew_limit} {
  set block [ord::get_db_block]
  set_max_transition $slew_limit [current_design]
  with_output_to_variable report { report_check_types -max_slew -violators }
  set drivers {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> name]} continue
    set split [string last / $name]
    if {$split < 0} continue
    set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set output [[$iterm getNet] getFirstOutput]
    if {$output eq "NULL"} continue
    dict set drivers [[$output getInst] getName] 1
  }
  set swapped 0
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
    set faster [vt_faster_master [$inst getMaster]]
    if {$faster eq ""} continue
    $inst swapMaster $faster
    incr swapped
  }
  puts "eco: [dict size $drivers] drivers of nets over $slew_limit ps, $swapped on a faster threshold"
}
