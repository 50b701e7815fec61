set shift_period 40.0

# CLOCKS
# The tester shifts every clock from one 25 MHz source, so the domains are timed together in this mode.
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name rx_clk -period $shift_period [get_ports rx_clk]
# Defined on the port, behind the divider and its delay cell, because the tree builder fails on a clock created at the divider's own output.
create_generated_clock -name ltx_clk -source [get_ports core_clk] -divide_by 2 [get_ports tx_clk]
set_clock_uncertainty -setup 1.2 [get_clocks {core_clk rx_clk}]
set_clock_uncertainty -setup 2.4 [get_clocks ltx_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Scan shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode: the reset pins act directly and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS, LOADS AND DERATES
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# LINK RECEIVE
set rx_side [at_mean_arrival rx_clk]
set_input_delay {*}$rx_side -max 10.0 [get_ports {rx_data* rx_rst_n}]
set_input_delay {*}$rx_side -min 0.0 [get_ports {rx_data* rx_rst_n}]

# LINK TRANSMIT
# The TX data register is a core_clk scan flop like any other here, and the forwarded clock has no
# relation to the shifted data, so the data pins count from core_clk.
set tx_side [at_mean_arrival core_clk]
set_output_delay {*}$tx_side -max 10.0 [get_ports tx_data*]
set_output_delay {*}$tx_side -min 0.0 [get_ports tx_data*]

# TOP INTERFACE AND SCAN
set top_side [at_mean_arrival core_clk]
set top_inputs [get_ports -filter "direction == input" {core_rst_n core_up port_id* cmd_* rsp_* reg_* scan_in*}]
set top_outputs [get_ports -filter "direction == output" {rx_core_ack cmd_* rsp_* reg_* scan_out*}]
set_input_delay {*}$top_side -max 10.0 $top_inputs
set_input_delay {*}$top_side -min 0.0 $top_inputs
set_output_delay {*}$top_side -max 10.0 $top_outputs
set_output_delay {*}$top_side -min 0.0 $top_outputs

# CLOCK CROSSINGS
# The functional crossings between the registers of rx_clk and core_clk are captured by no flop
# while scan_en is high. Their setup is timed on the common shift period, and their hold in
# functional mode. Ports keep both checks.
set_false_path -hold -from [all_registers -clock rx_clk] -to [all_registers -clock core_clk]
set_false_path -hold -from [all_registers -clock core_clk] -to [all_registers -clock rx_clk]
