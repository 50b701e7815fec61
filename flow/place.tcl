source flow/$::env(LEVEL).cfg.tcl
source flow/kit.tcl
read_db $build/pdn.odb
read_sdc $func_sdc

set_dont_use $dont_use
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal5
set_routing_layers -signal $signal_layers

# GLOBAL PLACEMENT
# The timing-driven placer crashes when it rebuffers a forwarded clock net as data, so those nets
# are held until it is done.
set_dont_touch [get_nets tx_clk*]
global_placement -timing_driven -density $place_density
unset_dont_touch [get_nets tx_clk*]

# PORT BUFFERS AND ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports
repair_design

# LEGAL PLACEMENT
detailed_placement
check_placement -verbose

# CLOCK LATENCY BEFORE THE TREE
# The clocks are ideal here, so the planned insertions stand in for the trees: core_clk 1.5 ns,
# 1.1 ns at the TX cluster, and rx_clk anywhere from 1.2 to 1.8 ns. An ideal generated clock has
# no latency of its own, so ltx_clk gets the cluster's 1.1 ns plus the placed divider arc to its
# port at the slow corner, measured with the clock removed and the constraints read again after.
estimate_parasitics -placement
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

# TIMING AT THE SLOW CORNER
file mkdir runs
set report runs/$level.place.timing.txt
report_tns -digits 3 > $report
report_wns -digits 3 >> $report
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_db $build/place.odb
