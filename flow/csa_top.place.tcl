# WIRE ESTIMATES
# The stage's repairs ran on the LEF's wire values. The reports below use those fitted to the
# extracted top, so that they show what the next stage will repair.
source flow/csa_top.rc.tcl
estimate_parasitics -placement

# The clocks are ideal here, so the planned insertions stand in for the trees. core_clk reaches the
# partition pins at about 2.8 ns, and the partitions' views are timed with ideal clocks inside, so
# their pins take the 1.5 ns inside as well. The top's own sinks are balanced to the same 4.3 ns.
# rx_clkN gets the partition's 1.2 to 1.8 ns plus up to 0.3 ns of the top's wiring. hclk stays
# ideal, because its registers lie at the east edge and its port budgets count from its own mean
# arrival, so a common latency would cancel.
set core_latency 4.3

# Each ltx_clkN gets the core latency plus the placed arc from its partition's core_clk pin to
# tx_clkN at the slow corner, measured with the forwarded clocks removed and the constraints read
# again after. The late arrival through the partition's view reads about 1 ns below the early one
# (-0.41 ns, where report_dcalc gives the arc as 0.64 ns), so the late arc is the early one scaled
# by the late and early derates.
set forwarded_arcs {}
foreach link {0 1 2 3} {
  delete_generated_clock [get_clocks ltx_clk$link]
}
foreach link {0 1 2 3} {
  set path [find_timing_paths -from [get_cells u_port$link] -rise_to [get_ports tx_clk$link] -unconstrained -corner slow -path_delay min]
  set early [get_property [lindex [get_property $path points] end] arrival]
  dict set forwarded_arcs $link min [expr {$core_latency + $early}]
  dict set forwarded_arcs $link max [expr {$core_latency + $early * 1.05 / 0.95}]
}
read_sdc $func_sdc

set_clock_latency $core_latency [get_clocks core_clk]
set_clock_latency -min 1.2 [get_clocks rx_clk*]
set_clock_latency -max 2.1 [get_clocks rx_clk*]
foreach link {0 1 2 3} {
  set_clock_latency -source -early [dict get $forwarded_arcs $link min] [get_clocks ltx_clk$link]
  set_clock_latency -source -late [dict get $forwarded_arcs $link max] [get_clocks ltx_clk$link]
  puts [format "ltx_clk%d latency %.3f to %.3f ns" $link [dict get $forwarded_arcs $link min] [dict get $forwarded_arcs $link max]]
}
