# ============================================================================
# rce_top.shift.sdc    Top constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks and mode
# ----------------------------------------------------------------------------
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name pclk    -period 10000 [get_ports pclk]
create_clock -name sns_clk -period 10000 [get_ports sns_clk]

# Scan shift holds scan enable and test mode high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/rce_top.sdc

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside  [at_mean_arrival pclk]
set sns_outside  [at_mean_arrival sns_clk]

# ----------------------------------------------------------------------------
# Every port, 40% of the period
# ----------------------------------------------------------------------------
# Scan chains 8 and 9 hold the top's own pclk and sns_clk flops.
set core_in  [get_ports {h*_valid h*_data* h*_desc* res_ready scan_en test_mode scan_in[0] scan_in[1]
                         scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_out [get_ports {h*_ready res_valid res_data* res_desc* alarm scan_out[0] scan_out[1]
                         scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set apb_in   [get_ports {apb_addr* apb_sel apb_enable apb_write apb_wdata*}]
set apb_out  [get_ports {apb_rdata* apb_ready apb_slverr}]
set_input_delay  {*}$core_outside -max 4000 $core_in
set_input_delay  {*}$core_outside -min 0    $core_in
set_output_delay {*}$core_outside -max 4000 $core_out
set_output_delay {*}$core_outside -min 0    $core_out
set_input_delay  {*}$apb_outside  -max 4000 $apb_in
set_input_delay  {*}$apb_outside  -min 0    $apb_in
set_output_delay {*}$apb_outside  -max 4000 $apb_out
set_output_delay {*}$apb_outside  -min 0    $apb_out
set_input_delay  {*}$apb_outside  -max 4000 [get_ports {scan_in[8]}]
set_input_delay  {*}$apb_outside  -min 0    [get_ports {scan_in[8]}]
set_output_delay {*}$apb_outside  -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_outside  -min 0    [get_ports {scan_out[8]}]
set_input_delay  {*}$sns_outside  -max 4000 [get_ports {scan_in[9]}]
set_input_delay  {*}$sns_outside  -min 0    [get_ports {scan_in[9]}]
set_output_delay {*}$sns_outside  -max 4000 [get_ports {scan_out[9]}]
set_output_delay {*}$sns_outside  -min 0    [get_ports {scan_out[9]}]
