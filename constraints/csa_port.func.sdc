set core_period 9.4118
set rx_period 18.8216

# CORE CLOCK
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.283 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# RECEIVE CLOCK
create_clock -name rx_clk -period $rx_period [get_ports rx_clk]
set_clock_uncertainty -setup 0.565 [get_clocks rx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks rx_clk]

# FORWARDED TRANSMIT CLOCK
# Defined on the port, behind the divider and its delay cell, because the tree builder fails on a clock created at the divider's own output.
create_generated_clock -name ltx_clk -source [get_ports core_clk] -divide_by 2 [get_ports tx_clk]
set_clock_uncertainty -setup 0.565 [get_clocks ltx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ltx_clk]

# MODE
# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use in functional operation, not bypassed.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS, LOADS AND DERATES
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# LINK RECEIVE
# The chip-pin window less the top's 0.1 ns of data-to-clock mismatch: valid from 2.6 ns before to 1.1 ns after rx_clk at this pin.
set_input_delay -clock rx_clk -max [expr {$rx_period - 2.6}] [get_ports rx_data*]
set_input_delay -clock rx_clk -min 1.1 [get_ports rx_data*]

# LINK TRANSMIT
# Data changes one core period before each forwarded rise. Setup checks that launch, and the default hold check at zero checks the early side.
set_output_delay -clock ltx_clk -max [expr {$core_period - 0.5}] [get_ports tx_data*]
set_output_delay -clock ltx_clk -min 0.5 [get_ports tx_data*]

# TOP INTERFACE
set top_side [at_mean_arrival core_clk]
set top_inputs [get_ports -filter "direction == input" {core_up port_id* cmd_* rsp_* reg_*}]
set top_outputs [get_ports -filter "direction == output" {rx_core_ack cmd_* rsp_* reg_* scan_out*}]
set_input_delay {*}$top_side -max 6.0 $top_inputs
set_input_delay {*}$top_side -min 0.2 $top_inputs
set_output_delay {*}$top_side -max 6.0 $top_outputs
set_output_delay {*}$top_side -min 0.0 $top_outputs
# The scan inputs reach the receive flops far in the west under the crossing bound, so the top
# hands them over within half a period.
set_input_delay {*}$top_side -max 4.7 [get_ports scan_in*]
set_input_delay {*}$top_side -min 0.2 [get_ports scan_in*]
# The core reset reaches every core register here, so the top hands it over early.
set_input_delay {*}$top_side -max 3.0 [get_ports core_rst_n]
set_input_delay {*}$top_side -min 0.2 [get_ports core_rst_n]

# CLOCK CROSSINGS
# The receive FIFO pointers, core_up and rx_core_ack cross between unrelated clocks. Each is bounded below one core period so that a Gray pointer is never sampled skewed, and has no hold check.
set_max_delay 9.0 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay 9.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# ASYNCHRONOUS RESET
# rx_rst_n has no clock. With test_mode low it reaches the receive reset synchronizer, the reset-done flag that it clears and the core acknowledge that it sets. Each takes a release at any edge: the synchronizer resolves it in its two flops, the flag is released while HOLD sets it for two more cycles, and the acknowledge loads 1 while the domain is down. So it is bounded like a crossing and has no hold check.
set_max_delay 9.0 -ignore_clock_latency -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]
