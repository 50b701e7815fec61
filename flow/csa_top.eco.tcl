source flow/csa_top.legalize.tcl
source flow/csa_top.rc.tcl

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
set ::env(EXTRACT_DB) $build/route.odb
set ::env(EXTRACT_PREFIX) $build/eco
exec openroad -threads 4 -exit -no_init flow/extract.tcl -log $build/logs/eco_extract.log >@ stdout 2>@ stderr
foreach corner $corners {
  read_spef -corner $corner $build/eco_$corner.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -violators -digits 3 > $build/reports/eco_electrical_before.rpt

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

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

# PLACEMENT AND ROUTING OF THE CHANGES
# Only the new and resized cells move. Their nets lose their wires and are routed again.
global_route -start_incremental
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
    lappend held $inst
    $inst setPlacementStatus LOCKED
  }
}
source flow/fence_members.tcl
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose
set rerouted {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set rerouted [$net getName] $net
  }
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $rerouted] nets routed again"
global_route -end_incremental
detailed_route -output_drc $build/reports/eco_timing_drc.rpt -or_seed 1 -verbose 1

# KIT WIRE VALUES
# set_layer_rc writes the fitted values into the database's technology, which every stage from
# placement on carried forward. The kit's own values are put back before the database is handed on.
set kit_db [odb::dbDatabase_create]
odb::read_lef $kit_db $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
foreach layer [[$kit_db getTech] getLayers] {
  set own [[ord::get_db_tech] findLayer [$layer getName]]
  $own setResistance [$layer getResistance]
  $own setCapacitance [$layer getCapacitance]
  $own setEdgeCapacitance [$layer getEdgeCapacitance]
}
odb::dbDatabase_destroy $kit_db
