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
# Metal5 straps lie on rails of their own net, and pdngen joins such a rail to its strap by one
# via array in the middle of their overlap, with no stack at the TopMetal1 crossings. A rail of
# the pair gap was fed only 1,300 um east of the switch strip and dropped 3.1% there. Each
# such rail gets the same Metal1 to Metal5 stack under every TopMetal1 strap that crosses it as
# the other rails have. A stack is left out where any via of the net on that rail comes within
# the cut spacing of it: in top run 4, three stacks stood 0.115 um from pdngen's own via arrays
# where the rail meets its Metal5 strap, and broke the metal and via spacing rules.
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
