source flow/$::env(LEVEL).cfg.tcl
source flow/kit.tcl
source flow/incremental_route.tcl
read_db $build/cts.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
source flow/repair_sdc.tcl
read_sdc $repair_sdc
set_propagated_clock [all_clocks]

set_dont_use $dont_use
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal5
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build/reports

# LEVEL STEPS BEFORE ROUTING
if {[file exists flow/$level.route.tcl]} {
  source flow/$level.route.tcl
}

# GLOBAL ROUTE
# Metal2 is held back most, because its pin access crowds the detailed router.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations -congestion_report_file $build/reports/congestion.rpt \
  -verbose {*}$global_route_options

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
if {$global_route_repair} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin
  source flow/fence_members.tcl
  detailed_placement
  global_connect
  global_route -start_incremental
  end_incremental_route $build/reports/congestion_repair.rpt full
  estimate_parasitics -global_routing
}
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $build/groute.odb

# DETAILED ROUTE
detailed_route -output_drc $build/reports/route_drc.rpt -or_seed 1 -verbose 1 {*}$detailed_route_options

# ANTENNAS AFTER ROUTING
# Antennas are judged here only. repair_antennas of this OpenROAD version stalled in its first
# pass on the partition's global route, with jumpers and with diodes alike.
check_antennas -report_file $build/reports/antenna.rpt
write_db $build/route.odb
