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

# TIMING AT THE SLOW CORNER
file mkdir runs
estimate_parasitics -placement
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
