# RAIL STACKS
# Sourced by each level's route stage, before global routing. Metal5 straps lie on rails of their
# own net, and pdngen joins such a rail to its strap by one via array in the middle of their
# overlap, with no stack at the TopMetal1 crossings. A rail of the top's pair gap was fed only
# 1,300 um east of the switch strip and dropped 3.1% there, and in the partition rebuilt for the
# aligner's repair the east end of the VSS rail at y = 170.1 um, 630 um from its one stack, dropped
# 1.83% (partition run 11). Each such rail gets the same Metal1 to Metal5 stack under every
# TopMetal1 strap that crosses it as the other rails have. A stack is left out where any via of the
# net on that rail comes within the cut spacing of it: in top run 4, three stacks stood 0.115 um
# from pdngen's own via arrays where the rail meets its Metal5 strap, and broke the metal and via
# spacing rules.
set dbu [$block getDefUnits]
set stack_vias {}
foreach name {via1_2_2200_440_1_5_410_410 via2_3_2200_440_1_5_410_410 via3_4_2200_440_1_5_410_410 via4_5_2200_440_1_5_410_410} {
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    error "rail stacks: no via $name in the grid"
  }
  lappend stack_vias $via
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set rails {}
  set straps {}
  set columns {}
  set rail_vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] in {Metal1 Metal2 Metal3 Metal4}} {
          dict lappend rail_vias [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "Metal1" && [$box getDX] > [$box getDY]} {
        lappend rails [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
      } elseif {$layer eq "Metal5" && [$box getDX] > [$box getDY]} {
        lappend straps [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
      } elseif {$layer eq "TopMetal1" && [$box getDY] > [$box getDX]} {
        lappend columns [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
  set wire [odb::dbSWire_create $net ROUTED]
  set added 0
  set half [expr {round(1.1 * $dbu)}]
  set clearance [expr {round(0.5 * $dbu)}]
  foreach rail $rails {
    lassign $rail y rail_x0 rail_x1
    foreach strap $straps {
      lassign $strap strap_y strap_x0 strap_x1
      if {$strap_y != $y} continue
      foreach column $columns {
        lassign $column x column_y0 column_y1
        if {$y < $column_y0 || $y > $column_y1} continue
        if {$x - $half < max($rail_x0, $strap_x0) || $x + $half > min($rail_x1, $strap_x1)} continue
        set near 0
        if {[dict exists $rail_vias $y]} {
          foreach span [dict get $rail_vias $y] {
            lassign $span via_x0 via_x1
            if {$via_x1 > $x - $half - $clearance && $via_x0 < $x + $half + $clearance} {
              set near 1
              break
            }
          }
        }
        if {$near} continue
        foreach via $stack_vias {
          odb::dbSBox_create $wire $via $x $y STRIPE
        }
        dict lappend rail_vias $y [list [expr {$x - $half}] [expr {$x + $half}]]
        incr added
      }
    }
  }
  puts "rail stacks: $added on $net_name"
}
