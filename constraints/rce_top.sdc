# ============================================================================
# rce_top.sdc          Top uncertainty, derates, crossings and resets
# ============================================================================

# ----------------------------------------------------------------------------
# Uncertainty
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Sign-off takes the sensor's views as typical only, so the sensor carries
# twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */td_sensor]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */td_sensor]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# Timing views are written without the driver, which the view would otherwise
# count into every arc.
if {![info exists timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Crossings between clk, pclk and sns_clk
# ----------------------------------------------------------------------------
# The domains exchange held data under request and acknowledge handshakes,
# clk with pclk and pclk with sns_clk. Each crossing is bounded by the
# shorter period, so that the held data settles before the synchronized
# request arrives, and has no hold check.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks pclk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks pclk]    -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk]    -to [get_clocks sns_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks sns_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk]     -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk]    -to [get_clocks {clk sns_clk}]
set_false_path -hold -from [get_clocks sns_clk] -to [get_clocks pclk]

# ----------------------------------------------------------------------------
# Sensor alarm
# ----------------------------------------------------------------------------
# The alarm is an asynchronous level. Its wire to the first synchronizer flop
# at the west end is held to one clk period, so that the pin follows within
# the specification's 4 core cycles. It has no hold check.
set_max_delay 800 -ignore_clock_latency -from [get_pins u_sensor/alarm]
set_false_path -hold -from [get_pins u_sensor/alarm]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Each reset is asserted asynchronously and released through a synchronizer.
# Its wires are bounded, rst_n by one clk period because it also sets the
# core-in-reset flag of the APB block, and have no hold check.
set_max_delay 800  -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports {presetn sns_rst_n}]
set_false_path -hold -from [get_ports {rst_n presetn sns_rst_n}]
