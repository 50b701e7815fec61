source flow/csa_top.legalize.tcl
source flow/csa_top.rc.tcl
source flow/csa_top.changes.tcl

# LINK CELL NAMES
# Up to the sixth pass the tree stage named each link cell and net after its port, bus index
# included, as in rx_data0[0]_link0. The SPEF escapes those brackets and sign-off's reader then
# matches neither cell nor net: top run 4 found 480 nets without parasitics, and its power and IR
# checks stopped on them. A database of that kind takes the index without brackets here, ahead of
# the first extraction.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {*\[*\]_link*} $name]} {
    $inst rename [string map {[ _ ] {}} $name]
    incr renamed
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[string match {*\]_link*} $name] || [string match {*\]_partition} $name]} {
    $net rename [string map {[ _ ] {}} $name]
    incr renamed
  }
}
puts "link cells and nets renamed: $renamed"

# LINK CELL SUPPLIES
# global_connect skips a cell marked dont_touch, as the link port chains have been since the tree
# stage, so their supply pins are joined here.
set link_cells [lmap inst [$block getInsts] {
  expr {[string match *_link* [$inst getName]] && [$inst isDoNotTouch] ? $inst : [continue]}
}]
foreach inst $link_cells {
  $inst setDoNotTouch 0
}
global_connect
foreach inst $link_cells {
  $inst setDoNotTouch 1
}
puts "link cells joined to the supplies: [llength $link_cells]"

# EXTRACTED PARASITICS
# Extraction runs in a session of its own, because it rewrites the router's wires in the database,
# which detailed routing then refuses (DRT-1010).
# It reads the database as renamed and joined above.
write_db $build/eco_input.odb
set ::env(EXTRACT_DB) $build/eco_input.odb
set ::env(EXTRACT_PREFIX) $build/eco
exec openroad -threads 4 -exit -no_init flow/extract.tcl -log $build/logs/eco_extract.log >@ stdout 2>@ stderr
foreach corner $corners {
  read_spef -corner $corner $build/eco_$corner.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -violators -digits 3 > $build/reports/eco_electrical_before.rpt

# ANTENNA PINS OF THE ROUTED DATABASE
# Read before the repair, while every net still has its wires.
check_antennas -report_file $build/reports/antenna_before_eco.rpt
set antenna_pins {}
set report [open $build/reports/antenna_before_eco.rpt]
foreach line [split [read $report] "\n"] {
  if {[regexp {^  Pin: +(\S+) } $line -> pin_name]} {
    lappend antenna_pins $pin_name
  }
}
close $report
puts "eco: [llength $antenna_pins] gate pins over the antenna ratio before the repair"

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# SCAN CHAIN ENDS
# Again on the extraction (flow/csa_top.scan_ends.tcl), ahead of the repair, which then repairs
# hold on the new scan paths. The three nets of a swap are routed again with every signal net
# below; until then the timer reads their moved pins without wire.
source flow/csa_top.scan_ends.tcl
swap_scan_ends eco $eco_scan_end_aim

# REPAIR
# repair_design warns that it estimates no parasitics here (EST-0027), but it reads the extracted
# ones for the nets it has not touched.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

# CHANGED CELLS
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] cells added or resized"

# ANTENNA DIODES
# Each gate pin over the ratio gets a diode beside it ahead of the new route below. The generic
# diode rounds route only the nets that gained one, by incremental global route, which on the
# second pass sent them far round; here they take the full route with every other net. A gate that
# the repair removed is skipped, and the net is taken from the pin as the repair left it.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach pin_name [lsort -unique $antenna_pins] {
  set gate [$block findInst [file dirname $pin_name]]
  if {$gate eq "NULL"} continue
  set iterm [$gate findITerm [file tail $pin_name]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set box [$iterm getBBox]
  set diode [odb::dbInst_create $block $diode_master eco_antenna_$diodes]
  $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $diode setPlacementStatus PLACED
  set net [$iterm getNet]
  set held_net [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $held_net
  lappend changed $diode
  incr diodes
}
puts "eco: $diodes antenna diodes"

# PLACEMENT AND ROUTING OF THE CHANGES
# Only the new and resized cells move. Every signal net is then routed again, from a fresh global
# route with the route stage's adjustments: on the fifth pass the incremental global route of the
# 4,206 nets that the repair touched had not finished after 65 minutes (FastRoute's maze routing in
# updateDirtyRoutes), while the full global route of the route stage took minutes. Clock nets keep
# the route stage's wires unless a changed cell is on them, and the detailed router leaves those
# wires in place. Routed again in the congestion of the changes, two upper clock nets of the rebuild
# for the return FIFOs' repair took about 0.61 pF each and the first routed pass read setup
# -4.223 ns; with them kept the same database read -3.698 ns and hold -0.112 ns against -0.750 ns.
set moving {}
foreach inst $changed {
  dict set moving $inst 1
}
legalize_changed $moving
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set touched [$iterm getNet] 1
    }
  }
}
set rerouted 0
set kept_clocks 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {[$net getSigType] eq "CLOCK" && ![dict exists $touched $net]} {
    incr kept_clocks
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "eco: $rerouted nets routed again, $kept_clocks clock nets kept"
set_route_capacity
global_route -congestion_iterations $congestion_iterations -congestion_report_file $build/reports/eco_congestion.rpt \
  -verbose {*}$global_route_options
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators -digits 3 > $build/reports/eco_electrical_groute.rpt

# REPAIR ON THE NEW GLOBAL ROUTE
# The repair above sees the old routes, which the new route replaces. On the sixth pass the new
# route left 236 slew and 108 capacitance misses behind weak drivers (up to 5.4 ns of slew), since
# no repair read it, and the worst setup paths ran through them. Slew and capacitance are repaired
# on it with a margin, and setup with a margin for the gap between global route and extraction,
# and then every net is routed again. On the seventh pass that took
# setup from +0.296 to -0.940 ns and left 15 slew and 1 capacitance misses (fanout22746/X at 472 fF
# against 300), all of which top run 6 found again; the repair on the routed database
# (flow/csa_top.eco_routed.tcl) follows for them. The eighth pass's two rounds, each followed by a
# full global route, ran behind a clock balance in this stage and gave no routed database
# (runs/csa_top.route.rst, Eighth pass); the balance was then tried in the tree stage (Tenth pass)
# and dropped. On the rebuild for the return FIFOs' repair this repair changed 1,708 cells (248
# hold buffers among them; the new partition's views ask up to 0.28 ns more hold at some inputs,
# reg_valid 0.365 ns against 0.083 ns at fast), and the incremental route of the changed cells was
# still in its maze iterations against overflow after 35 minutes. A full route of every net in
# their place ended with an overflow of 7 after its 50 iterations and took a clock net the long
# way round, so that u_stage.g_ingress[1].u_ingress.buffer[7][32] was clocked 6.5 ns after the
# edge (setup -6.5 ns, hold -1.15 ns on the extraction). With the incremental route's iterations
# capped at five it was again in its maze iterations after 25 minutes. The repair runs only where
# eco_groute_repair is set, and is off from then on: the routed repair's passes, which size, pad
# holds and mend slew on the extraction, follow for what it did.
if {$eco_groute_repair} {
global_route -start_incremental
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    dict set changed $inst 1
  }
}
puts "eco: [dict size $changed] cells added or resized on the new global route"
legalize_changed $changed
grt::set_congestion_iterations $eco_incremental_iterations
grt::set_allow_congestion 1
end_incremental_route $build/reports/congestion_csa_top_eco_1.rpt
grt::set_allow_congestion 0
grt::set_congestion_iterations $congestion_iterations
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -violators -digits 3 > $build/reports/eco_electrical_repaired.rpt
}
write_db $build/eco_groute.odb

detailed_route -output_drc $build/reports/eco_timing_drc.rpt -or_seed 1 -verbose 1 {*}$detailed_route_options

# KIT WIRE VALUES
restore_kit_rc
