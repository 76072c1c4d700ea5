# ============================================================================
# clock.tcl            Top clock tree settings
# ============================================================================

# The partitions' clk pins are sinks of the top's tree, and their views
# carry each partition's own insertion delay, which the builder balances
# against the top's registers in the channels and the bay.
set cts_buffers      {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer  BUFx12f_ASAP7_75t_L
set clock_wire_layer M5
set cts_max_skew     20
set cts_max_slew     50

# Repair margins after the tree
set cts_setup_margin 10
set cts_hold_margin  10
