# FENCE MEMBERS
# Buffers and gates that the repairs left inside a fence belong to no group, and the legalizer keeps
# every cell outside the group out of the fence. Each joins the group of the fence it stands in.
# Port buffers stand on their pins outside the core, so locations are first drawn into the core.
set core [$block getCoreArea]
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set group [lindex [$region getGroups] 0]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - 1)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1)}]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      $group addInst $inst
      incr joined
    }
  }
  puts "fence [$region getName]: $joined cells joined"
}
