# ============================================================================
# clock.tcl            Top clock trunk and tree settings
# ============================================================================

# clk enters at the west end and runs as a trunk in the north channel, with
# one tap at the middle of each partition's north edge. The tree below each
# tap is balanced against that partition's insertion delay from its view.
set trunk_layer      M6
set trunk_buffer     BUFx12f_ASAP7_75t_L
set tap_skew_bound   20

# Tree cells for the top's own registers in the channels and the bay
set cts_buffers      {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_wire_layer M5
set cts_max_skew     20
