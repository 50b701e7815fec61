proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

proc fail {message} {
  puts "FAIL: $message"
  lappend ::failures $message
}

proc area {master} {
  set dbu [[[$master getLib] getTech] getDbUnitsPerMicron]
  expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}

# A database of its own for each layout, beside the synthesized netlist.
proc open_layout {path} {
  if {![file exists $path]} {
    fail "no layout $path"
    return ""
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  [$database getChip] getBlock
}

proc box_um {block box} {
  set dbu [$block getDefUnits]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}
}

# Edge to edge, along the axis that separates the two boxes.
proc gap {first second} {
  lassign $first ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  expr {max($bx0 - $ax1, $ax0 - $bx1, $by0 - $ay1, $ay0 - $by1)}
}

set level [setting LEVEL csa_port]
set failures {}
source flow/$level.cfg.tcl

# SYNTHESIZED AREA
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
foreach master $block_masters {
  read_lef $block_views/$master.lef
}
read_verilog [setting SYNTH_NETLIST $build/synth.v]
link_design $level

set cell_area 0.0
set macro_area 0.0
set buffer_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area $master]}]
  } else {
    set cell_area [expr {$cell_area + [area $master]}]
  }
  if {[string match sg13g2_buf_* [$master getName]]} {
    set buffer_area [expr {$buffer_area + [area $master]}]
  }
}
puts [format "%s synthesized: cells %.0f um2 (buffers %.0f um2), macros and partitions %.0f um2" \
  $level $cell_area $buffer_area $macro_area]

# PLANNED UTILIZATION
# The floor plan sizes the core after removing the synthesis buffers, so the figure here sits
# up to about a point above the target.
set planned [dict get {csa_port 0.54 csa_top 0.50} $level]
set tolerance 0.01
set floorplan [open_layout [setting FLOORPLAN_DB $build/floorplan.odb]]
if {$floorplan ne ""} {
  lassign [box_um $floorplan [$floorplan getCoreArea]] x0 y0 x1 y1
  set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
  set utilization [expr {($cell_area + $macro_area) / $core_area}]
  puts [format "%s core %.2f x %.2f um, %.0f um2: utilization %.1f%% (plan %.0f%% +/- %.0f)" \
    $level [expr {$x1 - $x0}] [expr {$y1 - $y0}] $core_area [expr {100 * $utilization}] \
    [expr {100 * $planned}] [expr {100 * $tolerance}]]
  if {abs($utilization - $planned) > $tolerance} {
    fail [format "utilization %.1f%%, planned %.0f%%" [expr {100 * $utilization}] [expr {100 * $planned}]]
  }
}

# FINAL UTILIZATION
# Fillers and decaps fill what is left, so they are no part of the figure.
set final [open_layout [setting FINAL_DB $build/final.odb]]
if {$final ne ""} {
  set used 0.0
  foreach inst [$final getInsts] {
    if {![regexp {^sg13g2_(fill|decap)} [[$inst getMaster] getName]]} {
      set used [expr {$used + [area [$inst getMaster]]}]
    }
  }
  lassign [box_um $final [$final getCoreArea]] x0 y0 x1 y1
  puts [format "%s final: %.0f um2 placed, utilization %.1f%%" $level $used \
    [expr {100 * $used / (($x1 - $x0) * ($y1 - $y0))}]]
}

# PARTITION CHANNELS
if {$level eq "csa_top" && $final ne ""} {
  set core [box_um $final [$final getCoreArea]]
  set die [box_um $final [$final getDieArea]]
  set partitions {}
  set srams {}
  foreach inst [$final getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq "csa_port"} {
      lappend partitions [list [$inst getName] [box_um $final [$inst getBBox]]]
    } elseif {[string match RM_IHPSG13_* $name]} {
      lappend srams [list [$inst getName] [box_um $final [$inst getBBox]]]
    }
  }
  set partitions [lsort -index 0 $partitions]
  if {[llength $partitions] != 4} {
    fail "[llength $partitions] partitions, expected 4"
  }

  set channel 25.0
  set switch_strip 300.0
  # The specification's port strip between the west core edge and the partitions, which the floor
  # plan snaps down to the site grid (0.48 um).
  set port_strip 40.0
  set site 0.48
  set precision 0.01
  foreach upper [lrange $partitions 0 end-1] lower [lrange $partitions 1 end] {
    set width [gap [lindex $upper 1] [lindex $lower 1]]
    puts [format "channel %s to %s: %.2f um (plan %.0f)" [lindex $upper 0] [lindex $lower 0] $width $channel]
    if {abs($width - $channel) > $precision} {
      fail [format "channel %s to %s is %.2f um" [lindex $upper 0] [lindex $lower 0] $width]
    }
  }
  foreach partition $partitions {
    lassign $partition name box
    set west [expr {[lindex $box 0] - [lindex $core 0]}]
    set nearest {"" 1e9}
    foreach sram $srams {
      set width [gap $box [lindex $sram 1]]
      if {$width < [lindex $nearest 1]} {
        set nearest [list [lindex $sram 0] $width]
      }
    }
    puts [format "%s: %.2f um from the west core edge (port strip %.0f), %.2f um from the die edge, %.2f um from %s (switch strip %.0f)" \
      $name $west $port_strip [expr {[lindex $box 0] - [lindex $die 0]}] [lindex $nearest 1] [lindex $nearest 0] $switch_strip]
    if {$west > $port_strip + $precision || $west < $port_strip - $site - $precision} {
      fail [format "%s stands %.2f um off the west core edge, not behind the %.0f um port strip" $name $west $port_strip]
    }
    if {[lindex $nearest 1] < $switch_strip - $precision} {
      fail [format "%s is %.2f um from %s, inside the switch strip" $name [lindex $nearest 1] [lindex $nearest 0]]
    }
  }
  puts [format "north core edge to %s: %.2f um, %s to south core edge: %.2f um" \
    [lindex $partitions 0 0] [expr {[lindex $core 3] - [lindex $partitions 0 1 3]}] \
    [lindex $partitions end 0] [expr {[lindex $partitions end 1 1] - [lindex $core 1]}]]
}

puts ""
if {[llength $failures]} {
  puts "utilization $level: FAIL ([llength $failures])"
  exit 1
}
puts "utilization $level: PASS"
