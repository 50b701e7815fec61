# PARTITION ANTENNAS
# The partition's view has no antenna figures, so a net that crosses its edge can break the rule
# in the GDS while check_antennas passes. Each such net gets a diode beside the partition pin it
# enters, or beside each gate that a partition output drives. Link nets, which run only between
# a partition pin and a top port, are left out.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net location} {
  set inst [odb::dbInst_create $::block $::diode_master "partition_antenna_$::diodes"]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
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
