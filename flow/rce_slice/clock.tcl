# ============================================================================
# clock.tcl            Slice clock tree settings
# ============================================================================

# Tree cells from the flops' threshold, root buffers strong enough for the
# 10,000 registers of a slice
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

# The regfiles' clock pins leave the macro tree and hang on the register
# tree, so that they are not clocked ahead of the lanes' flops.
set sram_clock_pins  {rclk wclk}
set sram_clock_buffer BUFx8_ASAP7_75t_L

# Repair margins after the tree
set cts_setup_margin 10
set cts_hold_margin  10
