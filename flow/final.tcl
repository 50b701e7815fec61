source flow/$::env(LEVEL).cfg.tcl
source flow/kit.tcl
read_db $build/eco.odb

# FILL
# Fill cells only. The decap cells break Metal1 spacing (M1.b) beside some cells.
filler_placement $fill_cells
global_connect
check_placement -verbose

# DATABASE AND NETLIST
# Both are written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
file mkdir $build/views
write_verilog -remove_cells $fill_cells $build/views/$level.v
foreach sdc [glob constraints/$level.*.sdc] {
  file copy -force $sdc $build/views/[file tail $sdc]
}

# PARASITICS
# The flow's extraction rules are nominal. The slow and fast views take them 11% up and down,
# close to the corners that sign-off extracts.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $build/views/${level}_typ.spef
adjust_rc -res_factor 1.11 -cc_factor 1.11 -gndc_factor 1.11
write_spef $build/views/${level}_slow.spef
adjust_rc -res_factor [expr {0.89 / 1.11}] -cc_factor [expr {0.89 / 1.11}] -gndc_factor [expr {0.89 / 1.11}]
write_spef $build/views/${level}_fast.spef

# TIMING ON THE EXTRACTED LAYOUT
set ::clock_tree_built 1
source flow/repair_sdc.tcl
read_sdc $repair_sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $build/views/${level}_$corner.spef
}
set report $build/reports/final.timing.txt
report_tns -digits 3 > $report
report_wns -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -corner slow -path_delay max -group_path_count 5 -digits 3 >> $report
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 >> $report
report_clock_skew -digits 3 >> $report
report_design_area
