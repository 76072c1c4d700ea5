# ============================================================================
# rce_top.func.sdc     Top constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks and mode
# ----------------------------------------------------------------------------
create_clock -name clk     -period 800   [get_ports clk]
create_clock -name pclk    -period 10000 [get_ports pclk]
create_clock -name sns_clk -period 10000 [get_ports sns_clk]

# Scan is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/rce_top.sdc

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside  [at_mean_arrival pclk]

# ----------------------------------------------------------------------------
# Handler ports
# ----------------------------------------------------------------------------
set handler_in  [get_ports {h*_valid h*_data* h*_desc*}]
set handler_out [get_ports h*_ready]
set_input_delay  {*}$core_outside -max 280 $handler_in
set_input_delay  {*}$core_outside -min 0   $handler_in
set_output_delay {*}$core_outside -max 280 $handler_out
set_output_delay {*}$core_outside -min 0   $handler_out

# ----------------------------------------------------------------------------
# Result port
# ----------------------------------------------------------------------------
set result_in  [get_ports res_ready]
set result_out [get_ports {res_valid res_data* res_desc*}]
set_input_delay  {*}$core_outside -max 360 $result_in
set_input_delay  {*}$core_outside -min 0   $result_in
set_output_delay {*}$core_outside -max 360 $result_out
set_output_delay {*}$core_outside -min 0   $result_out

# ----------------------------------------------------------------------------
# Alarm
# ----------------------------------------------------------------------------
set_output_delay {*}$core_outside -max 400 [get_ports alarm]
set_output_delay {*}$core_outside -min 0   [get_ports alarm]

# ----------------------------------------------------------------------------
# APB
# ----------------------------------------------------------------------------
set apb_in  [get_ports {apb_addr* apb_sel apb_enable apb_write apb_wdata*}]
set apb_out [get_ports {apb_rdata* apb_ready apb_slverr}]
set_input_delay  {*}$apb_outside -max 4000 $apb_in
set_input_delay  {*}$apb_outside -min 0    $apb_in
set_output_delay {*}$apb_outside -max 4000 $apb_out
set_output_delay {*}$apb_outside -min 0    $apb_out

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chains 0 to 7 run through the partitions on clk. Chains 8 and 9 hold the
# top's own pclk and sns_clk flops, so their ports count from those clocks.
set sns_outside [at_mean_arrival sns_clk]
set scan_ports_in [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                              scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_ports_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                               scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_outside -max 320  $scan_ports_in
set_input_delay  {*}$core_outside -min 0    $scan_ports_in
set_output_delay {*}$core_outside -max 320  $scan_ports_out
set_output_delay {*}$core_outside -min 0    $scan_ports_out
set_input_delay  {*}$apb_outside  -max 4000 [get_ports {scan_in[8]}]
set_input_delay  {*}$apb_outside  -min 0    [get_ports {scan_in[8]}]
set_output_delay {*}$apb_outside  -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_outside  -min 0    [get_ports {scan_out[8]}]
set_input_delay  {*}$sns_outside  -max 4000 [get_ports {scan_in[9]}]
set_input_delay  {*}$sns_outside  -min 0    [get_ports {scan_in[9]}]
set_output_delay {*}$sns_outside  -max 4000 [get_ports {scan_out[9]}]
set_output_delay {*}$sns_outside  -min 0    [get_ports {scan_out[9]}]

# The chain segments between partitions carry data only in mode shift. In
# mode func scan_en is 0, so no scan flop selects its scan input, but the
# partitions' views show no such condition. The equivalence proof of each
# partition, with scan_en held at 0, shows that scan_in reaches no register
# or output there.
set chain_outputs [get_pins {u_slice*/scan_out* u_seq/scan_out*}]
set chain_inputs  [get_pins {u_slice*/scan_in* u_seq/scan_in*}]
set_false_path -through $chain_outputs -through $chain_inputs
