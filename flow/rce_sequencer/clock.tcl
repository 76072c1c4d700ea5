# ============================================================================
# clock.tcl            Sequencer clock tree settings
# ============================================================================

# Tree cells from the flops' threshold, root buffers strong enough for the
# sequencer's registers
set cts_buffers      {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer  BUFx12f_ASAP7_75t_L

# Clock wires on M5, which has 19 ohm/um against the platform's 51
set clock_wire_layer M5

# Skew bound, so that the tree builder spends no skew on timing and the port
# registers stay within the sign-off's 30 ps of the mean
set cts_max_skew     20

# The tree is built at the slow corner, where edges are slower than at the
# typical corner that bounds clock pins at 60 ps.
set cts_max_slew     50

# The park RAMs, the bitmap and the tags leave the macro tree and hang on the
# register tree, so that they are not clocked ahead of their flops.
set sram_clock_pins  {clk rclk wclk}
set sram_clock_buffer BUFx8_ASAP7_75t_L

# Repair margins after the tree
set cts_setup_margin 10
set cts_hold_margin  10

# Clock gates split into copies of at most 70 sinks on SLVT cells, so that
# a queue entry's gate (531 flops) takes its clock about 110 ps ahead of the
# mean arrival rather than 230 ps, and its enable setup is 25 ps shorter
set clock_gate_pattern   ICG*
set clock_gate_master    ICGx2_ASAP7_75t_SL
set clock_gate_max_sinks 70
