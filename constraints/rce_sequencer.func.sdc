# ============================================================================
# rce_sequencer.func.sdc  Sequencer constraints, functional mode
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
# West and east edges
# ----------------------------------------------------------------------------
# The slices drive these bundles straight from registers and take 600 ps
# outside, so the queues' clock gates, which see their clock ahead of the
# registers, get 350 ps here.
set edge_in  [get_ports {west_beat* west_pass* west_drain* east_beat* east_pass* east_drain*}]
set edge_out [get_ports {west_cmd* west_credit* east_cmd* east_credit*}]
set_input_delay  {*}$outside -max 350 $edge_in
set_input_delay  {*}$outside -min 0   $edge_in
set_output_delay {*}$outside -max 500 $edge_out
set_output_delay {*}$outside -min 0   $edge_out

# ----------------------------------------------------------------------------
# Result port
# ----------------------------------------------------------------------------
# The top's 360 ps budget plus 40 ps of top-level buffer and wire
set result_in  [get_ports res_ready]
set result_out [get_ports {res_valid res_data* res_desc*}]
set_input_delay  {*}$outside -max 400 $result_in
set_input_delay  {*}$outside -min 0   $result_in
set_output_delay {*}$outside -max 400 $result_out
set_output_delay {*}$outside -min 0   $result_out

# ----------------------------------------------------------------------------
# Configuration requests
# ----------------------------------------------------------------------------
set config_in  [get_ports {cfg_valid cfg_kind* cfg_addr* cfg_wdata* cfg_op* cfg_mask* cfg_lines* cfg_dtype*}]
set config_out [get_ports {cfg_done cfg_rdata* cfg_error}]
set_input_delay  {*}$outside -max 500 $config_in
set_input_delay  {*}$outside -min 0   $config_in
set_output_delay {*}$outside -max 500 $config_out
set_output_delay {*}$outside -min 0   $config_out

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
