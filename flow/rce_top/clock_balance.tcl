# ============================================================================
# clock_balance.tcl    Top: handler inputs open to hold padding
# ============================================================================

# The placement stage fixes a buffer in the channel under each handler pin
# of a slice and keeps the buffer and both of its nets from every repair,
# so hold at those pins rests on the buffer cell alone. Behind the tree of
# the top's grid of M8 and M9, the slices at the east end take their clock
# earlier against the port budgets' reference register, and the first
# stage of u_slice3 and u_slice2 missed hold at the fast corner by up to
# 8.2 ps (R30 sign-off). The net from each such buffer to its slice pin is
# therefore opened to the repairs from here on, so that hold repair can pad
# it next to the pin. The buffer and the port's own net stay as they are.
set opened 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match port_buffer_h* [$inst getName]]} continue
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL" || ![$net isDoNotTouch]} continue
  set to_block 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal]} { set to_block 1 }
  }
  if {!$to_block} continue
  $net setDoNotTouch 0
  incr opened
}
if {$opened == 0} {
  error "clock_balance: no handler input buffer found"
}
puts "clock_balance: $opened nets from handler input buffers to slice pins opened to repair"
