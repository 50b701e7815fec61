# The clocks are ideal here, so the planned insertions stand in for the trees: core_clk 1.5 ns,
# 1.1 ns at the TX cluster, and rx_clk anywhere from 1.2 to 1.8 ns. An ideal generated clock has
# no latency of its own, so ltx_clk gets the cluster's 1.1 ns plus the placed divider arc to its
# port at the slow corner, measured with the clock removed and the constraints read again after.
set divider [get_fanin -flat -to [get_ports tx_clk] -startpoints_only -only_cells]
delete_generated_clock [get_clocks ltx_clk]
set divider_arc {}
foreach side {min max} {
  set path [find_timing_paths -from $divider -to [get_ports tx_clk] -unconstrained -corner slow -path_delay $side]
  dict set divider_arc $side [expr {1.1 + [get_property [lindex [get_property $path points] end] arrival]}]
}
read_sdc $func_sdc

set_clock_latency 1.5 [get_clocks core_clk]
set tx_registers [get_fanin -flat -to [get_ports {tx_clk tx_data*}] -startpoints_only -only_cells]
set_clock_latency 1.1 [get_pins -of_objects $tx_registers -filter "direction == input && is_clock"]
set_clock_latency -min 1.2 [get_clocks rx_clk]
set_clock_latency -max 1.8 [get_clocks rx_clk]
set_clock_latency -source -early [dict get $divider_arc min] [get_clocks ltx_clk]
set_clock_latency -source -late [dict get $divider_arc max] [get_clocks ltx_clk]
puts [format "ltx_clk latency %.3f to %.3f ns" [dict get $divider_arc min] [dict get $divider_arc max]]
