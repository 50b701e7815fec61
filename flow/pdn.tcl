source flow/$::env(LEVEL).cfg.tcl
source flow/kit.tcl
read_db $build/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {[file exists flow/$level.pdn.tcl]} {
  source flow/$level.pdn.tcl
}

# STANDARD CELL GRID
# The TopMetal1 straps are the supply pins. Metal5 straps are centred on rails of their own net, so
# that no rail's via stack to TopMetal1 meets a strap of the other net. Metal1 and Metal5 run the
# same way, and a plain connect between them stacks vias along the whole strap and walls off Metal2
# to Metal4 under it, so that connect is held to one short stack a strap. pdngen otherwise reports
# the rails next to each strap as unrepaired channels (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch -spacing $metal5_spacing -offset $metal5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal_width -pitch $topmetal_pitch -offset $topmetal_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal1 Metal5} -max_columns 4
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRIDS
# Horizontal Metal5 straps cross each SRAM's upright Metal4 supply pins, some of which reach only
# 38 um up from the pin edge, so the pitch is kept short.
define_pdn_grid -macro -name sram -cells $sram_masters -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_width -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# PARTITION STRAPS
# pdngen removes a strap that lies only on a pin of its own layer as floating, so the top's
# TopMetal1 straps over each partition are drawn here. Each covers one of the partition's supply
# straps over its full height and the channels beside it, where it meets the core grid's straps.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $block_masters} continue
  if {[$inst getOrient] ne "R0"} {
    error "[$inst getName] is [$inst getOrient], and its supply straps are drawn for R0 only"
  }
  lassign [$inst getLocation] x0 y0
  set channel [expr {round($partition_channel * [$block getDefUnits])}]
  set y_min [expr {max([$core yMin], [[$inst getBBox] yMin] - $channel)}]
  set y_max [expr {min([$core yMax], [[$inst getBBox] yMax] + $channel)}]
  foreach net_name {VDD VSS} {
    set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    foreach pin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach shape [$pin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "TopMetal1"} continue
        if {[$shape yMax] - [$shape yMin] < [[$inst getMaster] getHeight] / 2} continue
        odb::dbSBox_create $wire [$shape getTechLayer] [expr {$x0 + [$shape xMin]}] $y_min \
          [expr {$x0 + [$shape xMax]}] $y_max STRIPE
      }
    }
  }
}

write_db $build/pdn.odb
