# PARTITION SUPPLY
# The partitions' supply pins are their own TopMetal1 straps, the first of each pair on VSS. The
# top's straps take the same pitch and the offset that lays them over those pins.
set block [ord::get_db_block]
set partition [lindex [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "csa_port" ? $inst : [continue]}
}]] 0]
set dbu [$block getDefUnits]
set strap_centers {}
foreach pin [[[$partition getMaster] findMTerm VSS] getMPins] {
  foreach box [$pin getGeometry] {
    if {[$box yMax] - [$box yMin] > [[$partition getMaster] getHeight] / 2} {
      lappend strap_centers [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
set first [lindex [lsort -integer $strap_centers] 0]
set core_llx [[$block getCoreArea] xMin]
set topmetal_offset [expr {fmod(([lindex [$partition getLocation] 0] + $first - $core_llx) / double($dbu), $topmetal_pitch)}]
puts [format "top TopMetal1 strap offset %.3f um" $topmetal_offset]
