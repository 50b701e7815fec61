set shift_period 40.0

# CLOCKS
# The tester shifts every clock from one 25 MHz source, so the domains are timed together in this mode.
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name rx_clk0 -period $shift_period [get_ports rx_clk0]
create_clock -name rx_clk1 -period $shift_period [get_ports rx_clk1]
create_clock -name rx_clk2 -period $shift_period [get_ports rx_clk2]
create_clock -name rx_clk3 -period $shift_period [get_ports rx_clk3]
create_clock -name hclk -period $shift_period [get_ports hclk]
# Defined on the ports, behind each partition's divider and delay cell, because the tree builder fails on a clock created at a divider's own output.
create_generated_clock -name ltx_clk0 -source [get_ports core_clk] -divide_by 2 [get_ports tx_clk0]
create_generated_clock -name ltx_clk1 -source [get_ports core_clk] -divide_by 2 [get_ports tx_clk1]
create_generated_clock -name ltx_clk2 -source [get_ports core_clk] -divide_by 2 [get_ports tx_clk2]
create_generated_clock -name ltx_clk3 -source [get_ports core_clk] -divide_by 2 [get_ports tx_clk3]
set_clock_uncertainty -setup 1.2 [get_clocks {core_clk rx_clk* hclk}]
set_clock_uncertainty -setup 2.4 [get_clocks ltx_clk*]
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

# LINKS
foreach link {0 1 2 3} {
  set rx_side [at_mean_arrival rx_clk$link]
  set_input_delay {*}$rx_side -max 10.0 [get_ports "rx_data$link* rx_rst_n$link"]
  set_input_delay {*}$rx_side -min 0.0 [get_ports "rx_data$link* rx_rst_n$link"]
  # The TX data pins count from core_clk, whose scan flops drive them in shift.
  set_output_delay {*}[at_mean_arrival core_clk] -max 10.0 [get_ports tx_data$link*]
  set_output_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports tx_data$link*]
}

# FABRIC
set fabric_side [at_mean_arrival hclk]
set fabric_inputs [get_ports -filter "direction == input" {hresetn rpl_* sts_* ahb_*}]
set fabric_outputs [get_ports -filter "direction == output" {rpl_* sts_* ahb_*}]
set_input_delay {*}$fabric_side -max 10.0 $fabric_inputs
set_input_delay {*}$fabric_side -min 0.0 $fabric_inputs
set_output_delay {*}$fabric_side -max 10.0 $fabric_outputs
set_output_delay {*}$fabric_side -min 0.0 $fabric_outputs

# CORE RESET AND SCAN
set core_side [at_mean_arrival core_clk]
set_input_delay {*}$core_side -max 10.0 [get_ports {core_rst_n scan_in*}]
set_input_delay {*}$core_side -min 0.0 [get_ports {core_rst_n scan_in*}]
# A chain of hclk registers ends on hclk, so its scan output counts from hclk's mean arrival, as the
# link and fabric pins count from the clock that drives them. Against core_clk's later mean
# arrival, the hclk chains' outputs missed hold by up to 0.32 ns in top run 4.
set hclk_registers {}
foreach cell [all_registers -clock hclk -cells] {
  dict set hclk_registers [get_full_name $cell] 1
}
# A partition's receive chain ends on its rx_clk pin, and counts from that receive clock alike.
# Against core_clk, the chain of port 3 missed output hold by 0.10 ns at fast in top run 6.
foreach port [get_ports scan_out*] {
  set side $core_side
  foreach start [get_fanin -to $port -flat -startpoints_only -only_cells] {
    if {[dict exists $hclk_registers [get_full_name $start]]} {
      set side $fabric_side
      break
    }
  }
  foreach start [get_fanin -to $port -flat -startpoints_only] {
    if {[regexp {^u_port([0-3])/rx_clk$} [get_full_name $start] -> link]} {
      set side [at_mean_arrival rx_clk$link]
      break
    }
  }
  set_output_delay {*}$side -max 10.0 $port
  set_output_delay {*}$side -min 0.0 $port
}

# CLOCK CROSSINGS
# The functional crossings between the registers of different clocks are captured by no flop
# while scan_en is high. Their setup is timed on the common shift period, and their hold in
# functional mode. Ports keep both checks.
set_false_path -hold -from [all_registers -clock core_clk] -to [all_registers -clock hclk]
set_false_path -hold -from [all_registers -clock hclk] -to [all_registers -clock core_clk]
# The receive domains' acknowledges are launched inside the partitions, so they are named by clock.
# The partitions are left out of the targets. all_registers returns them too, since their views
# hold core_clk checks, and the exception then cut the hold of the 80 rx_data inputs at the
# partition pins (top run 4).
set top_core_registers {}
foreach cell [all_registers -clock core_clk -cells] {
  if {[get_property $cell ref_name] ne "csa_port"} {
    lappend top_core_registers $cell
  }
}
set_false_path -hold -from [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3}] -to $top_core_registers
# The same holds for the core_clk gates' enables from hclk registers, which scan_en overrides.
set gate_enables {}
foreach cell [get_cells -filter "ref_name == sg13g2_slgcp_1" *] {
  lappend gate_enables [get_full_name $cell]/GATE
}
set_false_path -hold -from [all_registers -clock hclk] -to [get_pins $gate_enables]
