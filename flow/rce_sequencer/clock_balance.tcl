# ============================================================================
# clock_balance.tcl    Sequencer port registers held to the mean arrival
# ============================================================================

# Offsets in ps from the mean clock arrival of all registers, midway between
# early and late, as the port budgets count them. Sign-off allows 40 ps (5%
# of the period). The estimate is held to 25 ps, because routing moved
# single gated branches of the queue entries by up to 30 ps more.
set balance_window     15
set balance_limit      25
set delay_cells        {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set bypass_cell        BUFx6f_ASAP7_75t_L
set bypass_direct      30
set bypass_max_loads   8

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------
# The mean is the one that the constraints' helper gives the port budgets.
proc port_offsets {} {
  if {[info commands ::clock_arrival::sinks] eq ""} {
    error "clock_balance: the constraints did not load the clock arrival helper"
  }
  set offsets {}
  dict for {view_corner pins} [::clock_arrival::sinks clk] {
    set times [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict for {pin time} $pins {
      if {[dict exists $::port_registers $pin]} {
        dict set offsets $pin $view_corner [expr {$time - $mean}]
      }
    }
  }
  return $offsets
}

proc db_iterm {pin} {
  set name [get_full_name [get_property $pin instance]]
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst $name] }
  if {$inst eq "NULL"} { error "clock_balance: no instance $name in the database" }
  return [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
}

proc report_offsets {label offsets} {
  set worst 0.0
  set where ""
  set over 0
  dict for {pin times} $offsets {
    set off 0.0
    dict for {view_corner offset} $times {
      if {abs($offset) > abs($worst)} { set worst $offset; set where "[get_full_name $pin] at $view_corner" }
      set off [expr {max($off, abs($offset))}]
    }
    if {$off > $::balance_limit} { incr over }
  }
  puts [format "clock_balance: %s, worst %.1f ps (%s), %d of %d over %d ps" $label $worst $where \
    $over [dict size $offsets] $::balance_limit]
  return [list $worst $where]
}

proc centroid {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {double($x) / [llength $iterms] / $dbu}] [expr {double($y) / [llength $iterms] / $dbu}]
}

# ----------------------------------------------------------------------------
# Registers on port paths
# ----------------------------------------------------------------------------
# Capture registers of the inputs and launch registers of the outputs,
# through logic, with the case analysis of the constraints
set_propagated_clock [get_clocks clk]
set ::clock_tree_built 1

set inputs [lmap port [all_inputs] { if {[get_name $port] eq "clk"} continue; set port }]
set ::port_registers {}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} continue
  set clock_pin [get_pins -quiet [get_full_name [get_property $pin instance]]/CLK]
  if {[llength $clock_pin]} { dict set ::port_registers [lindex $clock_pin 0] 1 }
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
  if {![get_property $pin is_port]} { dict set ::port_registers $pin 1 }
}
puts "clock_balance: [dict size $::port_registers] port registers"

# ----------------------------------------------------------------------------
# Arrivals on estimated wires
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set offsets [port_offsets]
report_offsets "before" $offsets

# ----------------------------------------------------------------------------
# Groups by leaf net and direction
# ----------------------------------------------------------------------------
# A register is late or early when it is so at every corner.
set groups {}
dict for {pin times} $offsets {
  set early [tcl::mathfunc::min {*}[dict values $times]]
  set late  [tcl::mathfunc::max {*}[dict values $times]]
  if {$early > $balance_window} {
    set way earlier
  } elseif {$late < -$balance_window} {
    set way later
  } else {
    continue
  }
  set iterm [db_iterm $pin]
  dict lappend groups [list [$iterm getNet] $way] [list $pin $iterm [expr {-[dict get $times slow]}]]
}

# ----------------------------------------------------------------------------
# Delay buffers and moves to the net above the leaf
# ----------------------------------------------------------------------------
# A late register leaves its leaf for the net that drives the leaf buffer. A
# strong buffer of its own with a few loads takes about 20 ps less than the
# leaf buffer, and with no buffer the group gains the whole leaf stage
# (about 40 ps at the slow corner). A leaf of port registers alone gains
# nothing from a buffer of the same size, so a group is cut to its latest few.
set count 0
dict for {key members} $groups {
  lassign $key net way
  if {$way eq "earlier"} {
    set members [lrange [lsort -real -index 2 $members] 0 [expr {$bypass_max_loads - 1}]]
  }
  set pins [lmap member $members { lindex $member 0 }]
  set need [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / [llength $members]}]
  set location [centroid [lmap member $members { lindex $member 1 }]]

  if {$way eq "earlier"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      puts "clock_balance: [$net getName] has no leaf buffer, [llength $pins] late registers left"
      continue
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    foreach member $members {
      set iterm [lindex $member 1]
      $iterm disconnect
      $iterm connect $parent
    }
    if {-$need > $bypass_direct} {
      puts [format "clock_balance: earlier %3d registers of %s, onto %s, by %.1f ps" [llength $pins] \
        [$net getName] [$parent getName] [expr {-$need}]]
      continue
    }
    set cell $bypass_cell
  } else {
    set cell [expr {$need > 18 ? [lindex $delay_cells 0] : [lindex $delay_cells end]}]
  }
  insert_buffer -buffer_cell $cell -load_pins $pins -load_pins_on_diff_nets -location $location \
    -buffer_name clock_balance_$count -net_name clock_balance_net_$count
  puts [format "clock_balance: %-7s %3d registers of %s, %s, by %.1f ps" $way [llength $pins] \
    [$net getName] $cell [expr {abs($need)}]]
  incr count
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
detailed_placement
estimate_parasitics -placement
set offsets [port_offsets]
lassign [report_offsets "after $count changes" $offsets] worst where
foreach view_corner {slow fast} {
  set values [lmap times [dict values $offsets] { dict get $times $view_corner }]
  puts [format "clock_balance: %-4s %6d port registers, from %6.1f to %6.1f ps" $view_corner \
    [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
if {abs($worst) > $balance_limit} {
  error "clock_balance: port register $where is $worst ps from the mean, over $balance_limit"
}
