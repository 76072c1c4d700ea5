# ============================================================================
# flat_timing.tcl      Flat timing of the top with its partitions' netlists
# ============================================================================

# Every level's final netlist is read with its own parasitics, the
# partitions' by read_spef -path for each instance, so that the paths
# across partition edges are timed from register to register. A missing
# netlist or parasitics file fails the check.
set corner  $::env(FLAT_CORNER)
set build   $::env(FLAT_BUILD)
set report  $::env(FLAT_REPORT)
set level   rce_top
source flow/lib/platform.tcl

set instances {
  u_slice0 rce_slice
  u_slice1 rce_slice
  u_seq    rce_sequencer
  u_slice2 rce_slice
  u_slice3 rce_slice
}

proc need {path} {
  if {![file readable $path]} {
    puts "FAIL flat timing: missing $path"
    exit 1
  }
  return $path
}

# Cells, macros and the sensor of the chosen corner only
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_liberty [dict get {slow views/td_sensor_ss.lib fast views/td_sensor_ff.lib} $corner]

foreach name {rce_slice rce_sequencer rce_top} {
  read_verilog [need $build/$name/$name.final.v]
}
link_design rce_top

# Parasitics of the top, then of each partition instance
set ::clock_tree_built 1
read_spef [need $build/rce_top/rce_top.$corner.spef]
foreach {instance master} $instances {
  read_spef -path $instance [need $build/$master/$master.$corner.spef]
}
read_sdc constraints/rce_top.func.sdc

# Paths across partition edges, and the worst of each kind
set out [open $report w]
puts $out "corner $corner"

# Mean clock arrival of the registers, midway between early and late, of
# the whole design and of each level's own: the port budgets count from the
# register nearest the first in flat timing, and from the top's own in the
# top's view-based timing.
set arrivals [::clock_arrival::sinks clk]
if {[dict size $arrivals] != 1} {
  puts "FAIL flat timing: no clock arrivals at the registers"
  exit 1
}
set groups {}
dict for {pin time} [lindex [dict values $arrivals] 0] {
  set group [expr {[regexp {^(u_slice[0-9]|u_seq)/} [get_full_name $pin] -> instance] ? $instance : "top"}]
  dict lappend groups all $time
  dict lappend groups $group $time
}
foreach group [concat all top [dict keys [dict remove $groups all top]]] {
  set times [dict get $groups $group]
  set line [format "clock arrival %-8s %6d registers, mean %.1f ps" $group [llength $times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  puts $out $line
  puts $line
}
close $out
report_checks -path_delay max -group_path_count 10 -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -digits 1 >> $report
# The worst path into each partition through its edge pins, from the top's
# ports or from a neighbouring partition, setup and hold
set out [open $report a]
foreach {instance master} $instances {
  set edge {}
  foreach pin [get_pins $instance/*] {
    if {[get_property $pin direction] eq "input" && [get_property $pin name] ne "clk"} {
      lappend edge $pin
    }
  }
  # From anywhere (the top's ports among them), and from registers alone:
  # those of the other partitions and of the top
  foreach {kind from} [list any {} registers [list -from [all_registers -clock_pins]]] {
    foreach check {max min} {
      set path [lindex [find_timing_paths {*}$from -through $edge -path_delay $check -group_path_count 1] 0]
      if {$path eq ""} {
        puts "FAIL flat timing: no $check path into $instance from $kind"
        exit 1
      }
      set line [format "interface %-8s from %-9s %s slack %.1f ps from %s" $instance $kind \
        [dict get {max setup min hold} $check] [expr {[$path slack] * 1e12}] \
        [get_full_name [[$path startpoint] pin]]]
      puts $out $line
      puts $line
    }
  }
}
close $out

set setup [sta::worst_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
set out [open $report a]
puts $out [format "worst_setup_ps %.1f" [expr {$setup * 1e12}]]
puts $out [format "worst_hold_ps %.1f" [expr {$hold * 1e12}]]
close $out
puts [format "flat timing %s: setup %.1f ps, hold %.1f ps" $corner [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
if {$setup < 0 || $hold < 0} {
  puts "FAIL flat timing $corner"
  exit 1
}
