# ============================================================================
# stage_cts.tcl        Clock tree, port budgets and timing repair
# ============================================================================

set level    $::env(FLOW_LEVEL)
set corners  {slow fast}
set mode     func
set build    $::env(FLOW_BUILD)
set database $build/$level.placed.odb
source flow/lib/open_level.tcl
source flow/$level/clock.tcl

set block  [ord::get_db_block]
set report $build/reports
file mkdir $report

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers. Their clock pins leave the clock net here and
# join the nearest register leaf after the tree is built.
set sram_clocks {}
if {[info exists sram_clock_pins]} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin $sram_clock_pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      lappend sram_clocks $iterm
      $iterm disconnect
    }
  }
}
puts "cts: [llength $sram_clocks] SRAM clock pins off the tree"

# ----------------------------------------------------------------------------
# Clock gates split by place
# ----------------------------------------------------------------------------
if {[info exists clock_gate_max_sinks]} {
  source flow/lib/clock_gates.tcl
  split_clock_gates $clock_gate_pattern $clock_gate_master $clock_gate_max_sinks
}

# ----------------------------------------------------------------------------
# Keep-out under edge pins
# ----------------------------------------------------------------------------
# Edge pins on M2 reach 0.3 um into the rows, where a cell's own M2 shapes
# short them. Along each side edge with such pins, every row gets a
# blockage over its first 0.4 um, around the end caps and taps that stand
# there, and the legalizer below moves the other cells out.
set dbu     [[ord::get_db_tech] getDbUnitsPerMicron]
set die     [$block getDieArea]
set keepout [expr {round(0.4 * $dbu)}]

set pin_edges {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M2"} continue
      if {[$box xMin] == [$die xMin]} { dict set pin_edges west 1 }
      if {[$box xMax] == [$die xMax]} { dict set pin_edges east 1 }
    }
  }
}

set fixed_boxes {}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] + $keepout || [$box xMax] > [$die xMax] - $keepout} {
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set blockages 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach edge [dict keys $pin_edges] {
    if {$edge eq "west" && [$row_box xMin] == [$die xMin]} {
      set free [list [list [$row_box xMin] [expr {[$row_box xMin] + $keepout}]]]
    } elseif {$edge eq "east" && [$row_box xMax] == [$die xMax]} {
      set free [list [list [expr {[$row_box xMax] - $keepout}] [$row_box xMax]]]
    } else {
      continue
    }
    foreach fixed $fixed_boxes {
      lassign $fixed fixed_x0 fixed_y0 fixed_x1 fixed_y1
      if {$fixed_y1 <= [$row_box yMin] || $fixed_y0 >= [$row_box yMax]} continue
      set pieces {}
      foreach span $free {
        lassign $span x0 x1
        if {$fixed_x1 <= $x0 || $fixed_x0 >= $x1} { lappend pieces $span; continue }
        if {$fixed_x0 > $x0} { lappend pieces [list $x0 $fixed_x0] }
        if {$fixed_x1 < $x1} { lappend pieces [list $fixed_x1 $x1] }
      }
      set free $pieces
    }
    foreach span $free {
      lassign $span x0 x1
      create_blockage -region [list [expr {double($x0) / $dbu}] [expr {double([$row_box yMin]) / $dbu}] \
        [expr {double($x1) / $dbu}] [expr {double([$row_box yMax]) / $dbu}]]
      incr blockages
    }
  }
}
puts "cts: $blockages row blockages under the edge pins of [dict keys $pin_edges]"

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_wire_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  {*}[tree_bound_options $cts_max_skew $cts_max_slew]

# ----------------------------------------------------------------------------
# SRAM clock pins back on the register tree
# ----------------------------------------------------------------------------
# Leaves are the nets, reached from the clock port through tree buffers
# alone, that drive register clock pins. Clock gates end the walk, so that
# no SRAM hangs on a gated branch.
proc register_leaves {port} {
  set leaves {}
  set frontier [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      set registers 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[regexp {^(SDF|DFF)} $master]} {
          incr registers
        }
      }
      set driver [$net getFirstOutput]
      if {$registers && $driver ne "NULL"} {
        lappend leaves [list [$driver getInst] {*}[[$driver getInst] getLocation]]
      }
    }
    set frontier $next
  }
  return $leaves
}

# Each SRAM clock pin (25 fF, more than a leaf's registers load) gets a
# buffer of its own beside it, driven from the net above the nearest leaf
# buffer, so that it arrives with the leaves without slowing any leaf.
if {[llength $sram_clocks]} {
  set leaves [register_leaves clk]
  if {![llength $leaves]} {
    error "cts: no register leaf found for the SRAM clock pins"
  }
  set count 0
  foreach iterm $sram_clocks {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach leaf $leaves {
      lassign $leaf leaf_buffer leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf_buffer
        set best_distance $distance
      }
    }
    set parent [[$best findITerm A] getNet]
    $iterm connect $parent
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins $pin_name] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name sram_clkbuf_$count -net_name sram_clknet_$count
    puts [format "cts: %s on a buffer from %s, %.1f um from the leaf" $pin_name \
      [$parent getName] [expr {double($best_distance) / $dbu}]]
    incr count
  }
  detailed_placement
}

# ----------------------------------------------------------------------------
# Level's own clock balancing
# ----------------------------------------------------------------------------
if {[file exists flow/$level/clock_balance.tcl]} {
  source flow/$level/clock_balance.tcl
}

# ----------------------------------------------------------------------------
# Port budgets after the tree
# ----------------------------------------------------------------------------
# The constraints put the port delays at the registers' mean clock arrival
# once the tree is marked as built, so they are read again here.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
file delete $report/cts_clock.txt $report/cts_slack.txt
foreach view_corner $corners {
  report_clock_latency -scenes $view_corner -digits 1     >> $report/cts_clock.txt
  report_clock_skew -scenes $view_corner -digits 1        >> $report/cts_clock.txt
  report_check_types -max_delay -min_delay -max_slew -max_capacitance -max_fanout \
    -scenes $view_corner -digits 1                        >> $report/cts_slack.txt
}
report_tns -digits 1                                      >> $report/cts_slack.txt
report_tns -min -digits 1                                 >> $report/cts_slack.txt
report_checks -path_delay max -group_path_count 5         > $report/cts_paths.txt
report_checks -path_delay min -group_path_count 5         > $report/cts_hold_paths.txt
report_design_area                                        > $report/cts_area.txt

# Scan enable tree, level by level from the port. Repair leaves scan_en
# alone under case analysis, so its tree is only known from here.
proc report_tree {port} {
  set lines {}
  set frontier [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set depth 0
  set worst 0
  while {[llength $frontier]} {
    set next {}
    set fanout 0
    set sinks 0
    foreach net $frontier {
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
        } else {
          incr sinks
        }
      }
      set fanout [expr {max($fanout, $loads)}]
    }
    lappend lines [format "%-8s level %2d  nets %5d  largest fanout %5d  sinks %6d" \
      $port $depth [llength $frontier] $fanout $sinks]
    set worst [expr {max($worst, $fanout)}]
    set frontier $next
    incr depth
  }
  return [list $worst $lines]
}

# Repair builds the tree for slew and load alone, which left up to 80 loads
# on a net. An unbuffered scan_en drives every flop (10,000 in a slice), so
# 128 tells a tree from none.
set scan_enable_max_fanout 128
lassign [report_tree scan_en] scan_enable_fanout lines
set tree_report [open $report/cts_scan_enable.txt w]
puts $tree_report [join $lines \n]
close $tree_report
puts [join $lines \n]
if {$scan_enable_fanout > $scan_enable_max_fanout} {
  error "cts: scan_en drives $scan_enable_fanout loads from one net, over $scan_enable_max_fanout"
}

write_db  $build/$level.cts.odb
