source flow/$::env(LEVEL).cfg.tcl
source flow/kit.tcl
read_db $build/place.odb
source flow/repair_sdc.tcl
read_sdc $repair_sdc

set_dont_use $dont_use
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal5
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/clock_branches.tcl

# CLOCK TREES
# Liberty's fanout limit of 8 holds on clock nets too, so no leaf takes more than eight sinks.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -apply_ndr none {*}$cts_options
global_connect
# The tree builder places its buffers, and moves the clock gates, to the middle of what they
# drive. Those inside a fence join it before any legalization, which would otherwise push them out
# of the fence that their registers stand in: in partition run 17 the receive tree's gates and
# buffers moved up to 180 um out of the receive fence, and its skew on the placement's estimate
# grew from 0.09 ns after the tree to 0.34 ns after this stage.
source flow/fence_members.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 3
write_db $build/tree.odb

# DEDICATED BRANCHES
source flow/$level.cts.tcl
source flow/fence_members.tcl
detailed_placement
global_connect
estimate_parasitics -placement

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from each clock's mean register arrival.
read_sdc $repair_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# TIMING REPAIR AT BOTH CORNERS
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
source flow/fence_members.tcl
detailed_placement
global_connect
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report $build/reports/cts.timing.txt
file mkdir $build/reports
report_clock_skew -digits 3 > $report
report_tns -digits 3 >> $report
report_wns -digits 3 >> $report
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
report_checks -corner fast -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_latencies $build/clock_latency.txt
write_db $build/cts.odb
