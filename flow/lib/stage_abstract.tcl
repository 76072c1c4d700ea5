# ============================================================================
# stage_abstract.tcl   Abstract LEF and one corner's timing view of a level
# ============================================================================

# One session for each corner, because with several corners loaded every
# view would get the slow corner's clock-to-output.
set level    $::env(FLOW_LEVEL)
set corner   $::env(FLOW_CORNER)
set mode     func
set build    $::env(FLOW_BUILD)
set source   $::env(FLOW_VIEW_SOURCE)
set database $build/$level.$source.odb

# The constraints then leave out the input driver, which the view would
# otherwise count into every arc.
set timing_view 1
set ::clock_tree_built 1
source flow/lib/open_level.tcl

# Port budgets again, once the extracted tree gives the mean arrival. A
# view from the clock-tree database has only estimated wires.
if {$source eq "final"} {
  read_spef $build/$level.$corner.spef
} else {
  estimate_parasitics -placement
}
read_sdc constraints/$level.$mode.sdc

write_timing_model -library_name ${level}_$corner -cell_name $level $build/$level.$corner.lib

# The registers' clock arrival behind the clk pin: how many there are and
# their mean, midway between early and late, in ps. A view carries only the
# earliest and latest arrival, so the top reads these to put its own
# registers at the mean of the whole design, which its port budgets count
# from in flat timing.
set arrivals [::clock_arrival::sinks clk]
if {[dict size $arrivals] != 1} {
  error "abstract: no single corner of clock arrivals at the registers of $level"
}
set latencies [lindex [dict values $arrivals] 0]
set file [open $build/$level.$corner.clock w]
puts $file [format "registers %d mean_ps %.3f" [dict size $latencies] [::clock_arrival::mean $latencies]]
close $file

# The abstract's obstruction on each layer is the block's outline grown by
# the shapes that reach past it: the M5 straps' via pads stand 23 nm beyond
# the north and south edges. A wire from outside then met the obstruction
# before it reached an edge pin, and the top's router left a short at every
# pin on those edges (R18, 3,242 shorts). Windows cut into that overhang at
# each pin, widened by the spacing that the pin plan keeps from the straps,
# let the wires touch the pins from outside.
#
# The router merges the obstruction into one shape and carries the edges of
# each window across the whole block, so windows at the north edge gave 92
# M5 spacing markers at the south pins in R23. Where a layer has pins on both
# edges, every window is therefore cut at both. Supply pins get no window,
# because the top joins the supplies on M6 and their windows opened the
# overhang over real metal (rail ends and strap via pads).

# Spacing from the straps that the pin plan keeps, by layer
set pin_strap_spacing {M2 0.018 M3 0.018 M4 0.024 M5 0.072 M6 0.072}

proc open_pin_windows {path} {
  global pin_strap_spacing
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file

  # The outline and the signal pins' rectangles by layer
  set pins {}
  set section ""
  set layer ""
  foreach line $lines {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} continue
    if {[regexp {^\s*PIN\s} $line]} { set section pin }
    if {[regexp {^\s*USE\s+(POWER|GROUND)} $line]} { set section supply }
    if {[regexp {^\s*OBS\s*$} $line]} { set section obs }
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} continue
    if {$section eq "pin" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
      dict lappend pins $layer [list $x0 $y0 $x1 $y1]
    }
  }
  regexp {SIZE\s+(\S+)\s+BY\s+(\S+)} [join $lines "\n"] -> width height

  # Pieces of a span {lo hi} left after taking out windows
  proc cut_span {lo hi windows} {
    set pieces {}
    set start $lo
    foreach window [lsort -real -index 0 $windows] {
      lassign $window a b
      if {$b <= $start || $a >= $hi} continue
      if {$a > $start} { lappend pieces [list $start $a] }
      set start [expr {max($start, $b)}]
    }
    if {$start < $hi} { lappend pieces [list $start $hi] }
    return $pieces
  }

  set out {}
  set section ""
  set windows_cut 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set section obs }
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} { lappend out $line; continue }
    if {$section ne "obs" || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      lappend out $line
      continue
    }
    set space [expr {[dict exists $pin_strap_spacing $layer] ? [dict get $pin_strap_spacing $layer] : 0.072}]
    set south {}
    set north {}
    if {[dict exists $pins $layer]} {
      foreach rect [dict get $pins $layer] {
        lassign $rect px0 py0 px1 py1
        set window [list [expr {$px0 - $space}] [expr {$px1 + $space}]]
        if {$py0 <= 0.0}     { lappend south $window }
        if {$py1 >= $height} { lappend north $window }
      }
    }
    # Same windows at both edges
    if {[llength $south] > 0 && [llength $north] > 0} {
      set south [concat $south $north]
      set north $south
    }
    # The outline part, then the overhang beyond each edge less the windows
    set inner_y0 [expr {max($y0, 0.0)}]
    set inner_y1 [expr {min($y1, $height)}]
    lappend out [format "%sRECT  %s %s %s %s ;" $indent $x0 $inner_y0 $x1 $inner_y1]
    if {$y0 < 0.0} {
      foreach piece [cut_span $x0 $x1 $south] {
        lappend out [format "%sRECT  %.3f %s %.3f 0 ;" $indent {*}[lindex $piece 0] $y0 [lindex $piece 1]]
      }
      incr windows_cut [llength $south]
    }
    if {$y1 > $height} {
      foreach piece [cut_span $x0 $x1 $north] {
        lappend out [format "%sRECT  %.3f %s %.3f %s ;" $indent [lindex $piece 0] $height [lindex $piece 1] $y1]
      }
      incr windows_cut [llength $north]
    }
  }
  set file [open $path w]
  puts -nonewline $file [join $out "\n"]
  close $file
  puts "abstract: $windows_cut pin windows cut into the obstructions' overhang"
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
  open_pin_windows $build/$level.lef
}
