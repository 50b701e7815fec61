set core_period 9.4118
set rx_period 18.8216
set hclk_period 20.0

# CORE CLOCK
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.283 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# RECEIVE CLOCKS
create_clock -name rx_clk0 -period $rx_period [get_ports rx_clk0]
create_clock -name rx_clk1 -period $rx_period [get_ports rx_clk1]
create_clock -name rx_clk2 -period $rx_period [get_ports rx_clk2]
create_clock -name rx_clk3 -period $rx_period [get_ports rx_clk3]
set_clock_uncertainty -setup 0.565 [get_clocks rx_clk*]
set_clock_uncertainty -hold 0.05 [get_clocks rx_clk*]

# FORWARDED TRANSMIT CLOCKS
# Defined on the ports, behind each partition's divider and delay cell, because the tree builder fails on a clock created at a divider's own output.
create_generated_clock -name ltx_clk0 -source [get_ports core_clk] -divide_by 2 [get_ports tx_clk0]
create_generated_clock -name ltx_clk1 -source [get_ports core_clk] -divide_by 2 [get_ports tx_clk1]
create_generated_clock -name ltx_clk2 -source [get_ports core_clk] -divide_by 2 [get_ports tx_clk2]
create_generated_clock -name ltx_clk3 -source [get_ports core_clk] -divide_by 2 [get_ports tx_clk3]
set_clock_uncertainty -setup 0.565 [get_clocks ltx_clk*]
set_clock_uncertainty -hold 0.05 [get_clocks ltx_clk*]

# FABRIC CLOCK
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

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
# Data is valid from 2.7 ns before to 1.2 ns after rx_clkN at the pin.
foreach link {0 1 2 3} {
  set_input_delay -clock rx_clk$link -max [expr {$rx_period - 2.7}] [get_ports rx_data$link*]
  set_input_delay -clock rx_clk$link -min 1.2 [get_ports rx_data$link*]
}

# LINK TRANSMIT
# Data changes one core period before each forwarded rise. Setup checks that launch, and the default hold check at zero checks the early side.
foreach link {0 1 2 3} {
  set_output_delay -clock ltx_clk$link -max [expr {$core_period - 0.6}] [get_ports tx_data$link*]
  set_output_delay -clock ltx_clk$link -min 0.6 [get_ports tx_data$link*]
}

# REPLAY AND RETURN STREAMS
set fabric_side [at_mean_arrival hclk]
set stream_inputs [get_ports -filter "direction == input" {rpl_* sts_*}]
set stream_outputs [get_ports -filter "direction == output" {rpl_* sts_*}]
set_input_delay {*}$fabric_side -max 8.0 $stream_inputs
set_input_delay {*}$fabric_side -min 0.0 $stream_inputs
set_output_delay {*}$fabric_side -max 8.0 $stream_outputs
set_output_delay {*}$fabric_side -min 0.0 $stream_outputs

# AHB-LITE SLAVE
set bus_inputs [get_ports -filter "direction == input" ahb_*]
set bus_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric_side -max 9.0 $bus_inputs
set_input_delay {*}$fabric_side -min 0.0 $bus_inputs
set_output_delay {*}$fabric_side -max 9.0 $bus_outputs
set_output_delay {*}$fabric_side -min 0.0 $bus_outputs

# SCAN PINS
# Each scan port is timed against the clock of its chain, in the order that the chain builder
# gives the ports: 0 to 24 core_clk, 25 to 31 hclk, and 32 to 39 two for each receive clock, which
# run straight into the partitions. With scan_en held low the scan data pins are unused, but the
# flops' and the partition views' setup checks on them stay, and half a period meets them. Timed
# so, no scan path crosses between clocks, which a false path on the partitions' scan pins left
# unbounded (signoff's crossings bound in the constrained group).
set core_side [at_mean_arrival core_clk]
set scan_groups [list core_clk 0 24 hclk 25 31 rx_clk0 32 33 rx_clk1 34 35 rx_clk2 36 37 rx_clk3 38 39]
foreach {clock first last} $scan_groups {
  if {$clock eq "core_clk"} {
    set side $core_side
    set period $core_period
  } elseif {$clock eq "hclk"} {
    set side $fabric_side
    set period $hclk_period
  } else {
    set side [list -clock $clock]
    set period $rx_period
  }
  for {set index $first} {$index <= $last} {incr index} {
    set_input_delay {*}$side -max [expr {0.5 * $period}] [get_ports "scan_in\[$index\]"]
    set_input_delay {*}$side -min 0.0 [get_ports "scan_in\[$index\]"]
    set_output_delay {*}$side -max [expr {0.5 * $period}] [get_ports "scan_out\[$index\]"]
    set_output_delay {*}$side -min 0.0 [get_ports "scan_out\[$index\]"]
  }
}

# CLOCK CROSSINGS
# The FIFO pointers, bridge handshake and reset flags cross between unrelated clocks. Each is
# bounded below one core period so that a Gray pointer is never sampled skewed, and has no hold
# check. The core domain's up flag enters each partition in core_clk, so no top path runs from
# core_clk to an rx clock.
set_max_delay 9.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay 9.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 9.0 -ignore_clock_latency -from [get_clocks rx_clk*] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk*] -to [get_clocks core_clk]

# ASYNCHRONOUS RESETS
# The reset pins have no clock. With test_mode low each reaches its domain's reset controller synchronizer, the reset-done flag that it clears directly and, for hresetn, the AHB slave's reset synchronizer. Each takes a release at any edge: a synchronizer resolves it in its two flops, and the reset-done flag is released while the controller's HOLD state sets it for two more cycles. So each pin is bounded like a crossing and has no hold or removal check.
# The AHB slave's flops are released by that synchronizer's second flop on hclk, and keep their recovery and removal checks.
set_max_delay 9.0 -ignore_clock_latency -from [get_ports {core_rst_n hresetn rx_rst_n*}]
set_false_path -hold -from [get_ports {core_rst_n hresetn rx_rst_n*}]
