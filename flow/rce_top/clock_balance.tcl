# ============================================================================
# clock_balance.tcl    Top: own registers at the design's mean clock arrival,
#                      buffers at partition pins with slow edges
# ============================================================================

# Sourced by the clock stage after the tree is built, before the port
# budgets are read and timing is repaired.

set ::clock_tree_built 1
set balance_corner  slow
set balance_cell    BUFx4_ASAP7_75t_L
set balance_stages  1

# Clock arrival at a pin, midway between early and late, at one scene, in ps
proc balance_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "clock_balance: no rising clk arrival at [get_full_name $pin] at $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

# ----------------------------------------------------------------------------
# Own registers at the design's mean clock arrival
# ----------------------------------------------------------------------------
# The port budgets count from the register nearest the mean clock arrival
# (constraints/rce_top.func.sdc). In the top's own timing and in sign-off's,
# the partitions are views, whose registers are not seen, so that mean is
# taken over the top's own registers alone; in flat timing it is taken over
# every register of the design, nearly all of them in the partitions. On
# R31 the top's registers took the clock 22.6 ps (SS) and 15.4 ps (FF)
# before the design's mean, so the view-based timing read every handler
# input 27 ps better on setup and 14 ps worse on hold than flat timing,
# and the hold padding that it asked for made two handler inputs miss setup
# in flat timing. The top's registers are therefore delayed by
# balance_stages buffers on each leaf net that drives them. On estimated
# wires the gap reads smaller than on extracted ones (5.0 ps at SS on R32's
# tree, against 22.6 ps in flat timing of R31), so the number of stages is
# set from flat timing of the routed design (make flat-timing prints the
# means), and the stage prints the means that it estimates before and
# after: the partitions' (each partition's mean behind its clk pin, written
# with its views, added to the arrival at the pin, weighted by its count of
# registers) and the top's own.
proc partition_mean {scene} {
  global top_blocks
  set count 0
  set sum 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {rce_slice rce_sequencer}} continue
    set path ""
    foreach block $top_blocks {
      if {[file rootname [file tail [dict get $block lef]]] eq $master} {
        set path "[file rootname [dict get $block $scene]].clock"
      }
    }
    if {$path eq "" || ![file readable $path]} {
      error "clock_balance: no register arrival file for $master at $scene"
    }
    set file [open $path]
    set line [gets $file]
    close $file
    if {[scan $line "registers %d mean_ps %f" registers internal] != 2} {
      error "clock_balance: cannot read $path"
    }
    set pin [get_pins [$inst getName]/clk]
    set sum [expr {$sum + $registers * ([balance_arrival $pin $scene] + $internal)}]
    incr count $registers
  }
  if {$count == 0} {
    error "clock_balance: no partition found"
  }
  return [expr {$sum / $count}]
}

# The top's own rising-edge clk registers by scene, as the budgets see them
proc own_registers {scene} {
  set arrivals [::clock_arrival::sinks clk]
  if {![dict exists $arrivals $scene]} {
    error "clock_balance: no clk register arrivals at $scene"
  }
  return [dict get $arrivals $scene]
}

proc own_mean {scene} {
  ::clock_arrival::mean [own_registers $scene]
}

estimate_parasitics -placement
foreach scene {slow fast} {
  puts [format "clock_balance: before, at %s the partitions' registers take clk at %.1f ps on average, the top's own at %.1f ps" \
    $scene [partition_mean $scene] [own_mean $scene]]
}
set inserted 0
for {set stage 1} {$stage <= $balance_stages} {incr stage} {
  # One buffer on each leaf net, in front of the top's registers on it.
  # An insertion renews the timer's pins, so the registers are found again
  # after each.
  set done {}
  while {1} {
    set by_net {}
    foreach pin [dict keys [own_registers $balance_corner]] {
      set net [[[sta::sta_to_db_pin $pin] getNet] getName]
      if {$net in $done} continue
      dict lappend by_net $net $pin
    }
    if {![dict size $by_net]} break
    set pins [lindex [dict values $by_net] 0]
    set box [[sta::sta_to_db_pin [lindex $pins 0]] getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $balance_cell -load_pins $pins \
      -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
      -buffer_name clk_balance_$stage -net_name clk_balance_net_$stage]]
    $buffer setDoNotTouch 1
    lappend done [[[$buffer findITerm Y] getNet] getName]
    incr inserted
  }
  estimate_parasitics -placement
}
foreach scene {slow fast} {
  puts [format "clock_balance: after %d buffers, at %s the partitions' registers take clk at %.1f ps on average, the top's own at %.1f ps" \
    $inserted $scene [partition_mean $scene] [own_mean $scene]]
}

# ----------------------------------------------------------------------------
# Buffers at partition pins with slow edges
# ----------------------------------------------------------------------------
# A partition's output that drives another partition's input straight
# across an abutment gap has no cell of the top on its net, and repair does
# not buffer a net that a block drives. Where the far partition's input
# buffer stands deep inside it, the pin's load is up to 33 fF, and the edge
# at u_seq/west_beat[401] broke its limit of 160 ps (186 ps on R31). Such a
# pin gets a buffer of the top beside it once its edge is slower than
# three quarters of the least limit of any partition input.
set pin_slew_bound 120.0
set pin_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isBlock]} continue
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set slew [get_property [get_pins $name] slew_max]
    if {$slew <= $pin_slew_bound} continue
    set box [$iterm getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [get_pins $name] \
      -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
      -buffer_name pin_buffer -net_name pin_buffer_net]]
    $buffer setDoNotTouch 1
    puts [format "clock_balance: %s had a %.1f ps edge; buffer beside it" $name $slew]
    incr pin_buffers
  }
}
puts "clock_balance: $pin_buffers buffers beside partition inputs"
