# ============================================================================
# rce_sequencer.shift.sdc  Sequencer constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock and mode
# ----------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]

# Scan shift holds scan enable and test mode high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/rce_partition.sdc

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Every port, 40% of the period
# ----------------------------------------------------------------------------
set data_in [all_inputs -no_clocks]
set_input_delay  {*}$outside -max 4000 $data_in
set_input_delay  {*}$outside -min 0    $data_in
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]
