# ============================================================================
# place.tcl            Top placement: reset copies and port buffers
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

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Ports that lead straight to a partition pin get their buffers here, and
# so do the scan inputs, since the placement stage left scan_in[9] without
# one. A handler or result buffer is fixed in the channel on its own wire,
# between the port and the partition pin straight across from it, so that
# the bundles stay vertical. Left to the placer, these buffers spread along
# the south channel and turned the bundles sideways there, which overflowed
# global routing. The buffer and both of its nets are don't-touch, so no
# repair moves, resizes or pads them, and hold rests on the cell chosen.

# Cell by port, first match wins
set port_buffer_cells {
  h*_data   HB4xp67_ASAP7_75t_L
  h*        BUFx2_ASAP7_75t_L
  res_ready BUFx12f_ASAP7_75t_SL
  res_*     BUFx6f_ASAP7_75t_SL
  scan_in*  BUFx2_ASAP7_75t_L
}
# The data inputs take a delay cell, which the repairs never choose,
# because the slices' first stage missed hold at the fast corner by up to
# 13 ps with the port alone. The cell leaves about 20 ps of hold there and
# 35 ps of setup into the slices at the slow corner.
# The sequencer's res_ready pin is a heavy load, which a strong buffer
# drives about 20 ps sooner than the port alone. Its result outputs are
# weak and already carry some 30 fF of their own wire, so their buffers
# are in the fastest threshold, which keeps the most setup on res_data.
# Note that res_data[354] and res_data[322] stay over the slew limit at
# the slow corner whatever the buffer. The sequencer's own view gives them
# 372 ps and 307 ps of the 320 ps allowed before any load outside it.

proc port_buffer_cell {port} {
  global port_buffer_cells
  set bus [regsub {\[[0-9]+\]$} $port {}]
  foreach {pattern cell} $port_buffer_cells {
    if {[string match $pattern $bus]} {
      return $cell
    }
  }
  error "no buffer cell for port $port"
}

# Splits a port's net with a buffer: the port keeps its net, and the pins
# inside move to a new one. Returns the buffer.
proc insert_port_buffer {bterm} {
  set block [ord::get_db_block]
  set port  [$bterm getName]
  set label [string map {[ _ ] {}} $port]
  set master [[ord::get_db] findMaster [port_buffer_cell $port]]
  set buffer [odb::dbInst_create $block $master port_buffer_$label]
  set outer  [$bterm getNet]
  set inner  [odb::dbNet_create $block port_wire_$label]
  foreach iterm [$outer getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $outer
  } else {
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner
  }
  $buffer setDoNotTouch 1
  $outer setDoNotTouch 1
  return $buffer
}

# Ports to buffer
set channel_ports {}
set edge_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  set block_pins [lmap iterm $iterms {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    set iterm
  }]
  if {[llength $iterms] == 1 && [llength $block_pins] == 1 &&
      ([[$bterm getBBox] yMin] == [[$block getDieArea] yMin] ||
       [[$bterm getBBox] yMax] == [[$block getDieArea] yMax])} {
    lappend channel_ports [list $bterm [lindex $block_pins 0]]
  } elseif {[llength $block_pins] == [llength $iterms] || [string match scan_in* [$bterm getName]]} {
    lappend edge_ports $bterm
  }
}

# Rows of each channel, from its middle outward, as {y orient x0 x1}
set south_band [list 0 [expr {round($south_channel * $dbu)}]]
set north_band [list [expr {round(($south_channel + $partition_height) * $dbu)}] [[$block getDieArea] yMax]]
foreach side {south north} {
  lassign [set ${side}_band] band_y0 band_y1
  set middle [expr {($band_y0 + $band_y1) / 2.0}]
  set found {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $band_y0 || [$box yMax] > $band_y1} continue
    lappend found [list [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $middle)}] \
      [$box yMin] [$row getOrient] [$box xMin] [$box xMax]]
  }
  set channel_rows($side) [lmap row [lsort -real -index 0 $found] { lrange $row 1 end }]
}

# Fixed cells by row, taps among them
array set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
  set box [$inst getBBox]
  lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
}

# Fixed buffers in the channels
# In order of x, each buffer is centred on its partition pin, snapped to
# the sites, and goes into the first row from the channel's middle where
# it clears the buffer before it and the taps. Neighbours then stagger over
# a few rows.
set site [expr {round($site_width * $dbu)}]
set placed_in_channel 0
foreach side {south north} {
  set wanted {}
  foreach pair $channel_ports {
    lassign $pair bterm iterm
    set box [$iterm getBBox]
    set on_south [expr {[[$bterm getBBox] yMin] == [[$block getDieArea] yMin]}]
    if {$on_south != ($side eq "south")} continue
    lappend wanted [list [expr {([$box xMin] + [$box xMax]) / 2}] $bterm]
  }
  array unset row_end
  foreach pair [lsort -integer -index 0 $wanted] {
    lassign $pair pin_x bterm
    set buffer [insert_port_buffer $bterm]
    set width [[$buffer getMaster] getWidth]
    set done 0
    foreach row $channel_rows($side) {
      lassign $row row_y orient row_x0 row_x1
      set x [expr {$row_x0 + round(($pin_x - $width / 2.0 - $row_x0) / double($site)) * $site}]
      if {$x < $row_x0 || $x + $width > $row_x1} continue
      if {[info exists row_end($row_y)] && $x < $row_end($row_y)} continue
      set clear 1
      if {[info exists taken($row_y)]} {
        foreach span $taken($row_y) {
          if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
            set clear 0
            break
          }
        }
      }
      if {!$clear} continue
      $buffer setOrient $orient
      $buffer setLocation $x $row_y
      $buffer setPlacementStatus FIRM
      foreach pin {A Y} {
        [[$buffer findITerm $pin] getNet] setDoNotTouch 1
      }
      set row_end($row_y) [expr {$x + $width}]
      set done 1
      break
    }
    if {!$done} {
      error "no room in the $side channel for the buffer of [$bterm getName]"
    }
    incr placed_in_channel
  }
}

# Buffers beside the edge pins
# The placement stage legalizes these, and repair may still buffer the
# long wire behind them.
foreach bterm $edge_ports {
  set buffer [insert_port_buffer $bterm]
  set box [$bterm getBBox]
  $buffer setLocation [expr {max([$box xMin], 0)}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
}
puts "place: $placed_in_channel port buffers fixed in the channels, [llength $edge_ports] beside edge pins"

# Input buffers of the other ports
# The placement stage buffers the remaining inputs, but timing repair may
# remove such a buffer where the path has slack to spare: the clock stage
# took the one of presetn, and sign-off's port buffer check failed (R25).
# They are inserted here and kept from repair.
buffer_ports -inputs
set kept_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} continue
  set load [[lindex $iterms 0] getInst]
  if {[[$load getMaster] isBlock] || [$load isDoNotTouch]} continue
  if {![string match BUF* [[$load getMaster] getName]]} continue
  $load setDoNotTouch 1
  incr kept_buffers
}
puts "place: $kept_buffers input buffers kept from repair"
