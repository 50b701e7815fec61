source flow/csa_top.legalize.tcl
source flow/csa_top.rc.tcl

# ROUTING OVER THE SRAMS
# The SRAMs' Metal2 and Metal4 obstructions leave narrow gaps beside their supply pins, which the
# global router counts as capacity. On the third pass two nets were routed through them, and the
# detailed router finished them only in wrong-way Metal5 across the macro grid's straps (71
# shorts). The global router gets no Metal2 to Metal4 capacity over the SRAMs.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  set box [$inst getBBox]
  set area [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double([$block getDefUnits])}}]
  foreach layer {Metal2 Metal3 Metal4} {
    set_global_routing_region_adjustment $area -layer $layer -adjustment 1.0
  }
}

# RAIL STACKS
source flow/rail_stacks.tcl

# PARTITION ANTENNAS
# The partition's view has no antenna figures, so a net that crosses its edge can break the rule
# in the GDS while check_antennas passes. Each such net gets a diode beside the partition pin it
# enters, or beside each gate that a partition output drives. A net that runs straight to a top
# port is left out.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net location} {
  set inst [odb::dbInst_create $::block $::diode_master "partition_antenna_$::diodes"]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $held
  incr ::diodes
}
proc iterm_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $block_masters} continue
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]]} continue
    if {[$pin isInputSignal]} {
      add_diode $net [iterm_center $pin]
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          add_diode $net [iterm_center $load]
        }
      }
    }
  }
}
puts "partition antennas: $diodes diodes"
source flow/fence_members.tcl
detailed_placement
global_connect
check_placement -verbose
