# ============================================================================
# rce_slice.func.sdc   Slice constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock and mode
# ----------------------------------------------------------------------------
create_clock -name clk -period 800 [get_ports clk]

# Scan is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/rce_partition.sdc

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Handler port
# ----------------------------------------------------------------------------
# The top's 280 ps budget plus 40 ps of top-level buffer and wire
set handler_in  [get_ports {h_valid h_data* h_desc*}]
set handler_out [get_ports h_ready]
set_input_delay  {*}$outside -max 320 $handler_in
set_input_delay  {*}$outside -min 0   $handler_in
set_output_delay {*}$outside -max 320 $handler_out
set_output_delay {*}$outside -min 0   $handler_out

# ----------------------------------------------------------------------------
# Inner and outer edges
# ----------------------------------------------------------------------------
# Bundles toward the sequencer leave from registers and take 600 ps
# outside, of which the sequencer's side is 350 ps.
set edge_in     [get_ports {inner_cmd* inner_credit* outer_beat* outer_drain*}]
set edge_out    [get_ports {outer_cmd* outer_credit}]
set toward_seq  [get_ports {inner_beat* inner_pass* inner_drain*}]
set_input_delay  {*}$outside -max 500 $edge_in
set_input_delay  {*}$outside -min 0   $edge_in
set_output_delay {*}$outside -max 500 $edge_out
set_output_delay {*}$outside -min 0   $edge_out
set_output_delay {*}$outside -max 600 $toward_seq
set_output_delay {*}$outside -min 0   $toward_seq

# ----------------------------------------------------------------------------
# Reset and port enable
# ----------------------------------------------------------------------------
set control_in [get_ports {rst_n port_open}]
set_input_delay {*}$outside -max 500 $control_in
set_input_delay {*}$outside -min 0   $control_in

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_ports_in [get_ports {scan_en test_mode scan_in*}]
set_input_delay  {*}$outside -max 320 $scan_ports_in
set_input_delay  {*}$outside -min 0   $scan_ports_in
set_output_delay {*}$outside -max 320 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]
