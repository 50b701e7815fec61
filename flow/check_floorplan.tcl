source flow/$::env(LEVEL).cfg.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/place.odb"}]
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

proc um {value} {
  expr {$value / $::dbu}
}

proc instances_of {master_name} {
  lsort [lmap inst [$::block getInsts] {
    expr {[[$inst getMaster] getName] eq $master_name ? [$inst getName] : [continue]}
  }]
}

set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set die [$block getDieArea]

# TARGETS
set targets {csa_port {utilization 0.54} csa_top {utilization 0.50}}
set target [dict get $targets $level utilization]
if {$utilization != $target} {
  fail "flow utilization $utilization, the floor plan's is $target"
}
if {$signal_layers ne "Metal2-Metal5"} {
  fail "signal layers $signal_layers, expected Metal2-Metal5"
}

# UTILIZATION
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set placed [expr {$used / $core_area}]
puts [format "utilization %.1f%% placed, target %.0f%% at synthesis" [expr {100 * $placed}] [expr {100 * $target}]]
if {$placed < $target - 0.01 || $placed > $target + 0.12} {
  fail [format "placed utilization %.1f%% is outside %.0f%% to %.0f%%" [expr {100 * $placed}] [expr {100 * $target - 1}] [expr {100 * $target + 12}]]
}

# KEEP-OUTS
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "[$inst getName] lies outside the die"
  }
  lassign [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]] x0 y0 x1 y1
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} continue
    set other [$cell getBBox]
    if {[$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1} {
      fail "[$cell getName] lies in the keep-out of [$inst getName]"
      break
    }
  }
}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set cell [$inst getBBox]
      if {[$cell xMin] < [$box xMin] || [$cell yMin] < [$box yMin] || [$cell xMax] > [$box xMax] || [$cell yMax] > [$box yMax]} {
        fail "[$inst getName] lies outside its fence [$region getName]"
        break
      }
    }
  }
}

# PIN SIDES
proc side {port} {
  set box [$port getBBox]
  set die $::die
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  set name [$port getName]
  if {[$port getFirstPinPlacementStatus] eq "NONE"} {
    fail "pin $name is not placed"
    continue
  }
  set y [expr {([[$port getBBox] yMin] + [[$port getBBox] yMax]) / 2}]
  if {[regexp {^(rx_clk|rx_data|rx_rst_n|tx_clk|tx_data)} $name]} {
    set expected west
  } elseif {$level eq "csa_port"} {
    set expected east
  } elseif {$name in {hclk hresetn} || [regexp {^(rpl|sts|ahb)_} $name]} {
    set expected east
  } else {
    set expected south
  }
  if {[side $port] ne $expected} {
    fail "pin $name is on the [side $port] side, expected $expected"
  }
  if {$level eq "csa_port" && [string match rx_* $name] && $y < $middle} {
    fail "pin $name is in the south half"
  }
  if {$level eq "csa_port" && [string match tx_* $name] && $y > $middle} {
    fail "pin $name is in the north half"
  }
}

# MACROS
proc box_um {name} {
  set box [[$::block findInst $name] getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
proc orient {name} {
  [$::block findInst $name] getOrient
}
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
if {$level eq "csa_port"} {
  set rxbuf [instances_of RM_IHPSG13_1P_1024x32_c2_bm_bist]
  set pairstate [instances_of RM_IHPSG13_1P_256x32_c2_bm_bist]
  if {[llength $rxbuf] != 1 || [llength $pairstate] != 1} {
    fail "expected one receive buffer and one pair-state SRAM"
  } else {
    foreach sram [list $rxbuf $pairstate] {
      if {[orient $sram] ne "R0"} {
        fail "$sram is [orient $sram], expected R0"
      }
      if {[lindex $core_box 3] - [lindex [box_um $sram] 3] > $row_height} {
        fail "$sram is not on the north edge"
      }
    }
    if {[lindex $core_box 2] - [lindex [box_um $rxbuf] 2] > $site_width} {
      fail "$rxbuf is not at the east edge"
    }
    if {[lindex [box_um $pairstate] 2] > [lindex [box_um $rxbuf] 0]} {
      fail "$pairstate is not west of $rxbuf"
    }
  }
} else {
  set partitions [instances_of csa_port]
  set top [lindex $core_box 3]
  foreach partition $partitions {
    lassign [box_um $partition] x0 y0 x1 y1
    if {[orient $partition] ne "R0" || abs($x0 - [lindex $core_box 0]) > $site_width} {
      fail "$partition is not R0 and flush with the west edge"
    }
    if {$top - $y1 > $partition_channel + 0.01} {
      fail [format "%s leaves a channel of %.2f um above it" $partition [expr {$top - $y1}]]
    }
    set top $y0
  }
  foreach bank [instances_of RM_IHPSG13_1P_1024x64_c2_bm_bist] index {0 1 2 3 4 5 6 7} {
    set expected [expr {$index % 2 ? "MX" : "R0"}]
    if {[orient $bank] ne $expected} {
      fail "$bank is [orient $bank], expected $expected"
    }
  }
}

# SCAN
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master]} {
    fail "[$inst getName] is a $master, not a scan flop"
    break
  }
  if {$master eq "sg13g2_slgcp_1" && [[[$inst findITerm SCE] getNet] getName] ne "scan_en"} {
    fail "clock gate [$inst getName] has no scan enable"
  }
}

# ROUTING LAYERS
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  foreach wire [$supply getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia]} continue
      if {[[$shape getTechLayer] getName] eq "TopMetal2"} {
        fail "$net has a strap above TopMetal1"
        break
      }
    }
  }
  set pin_layers [lsort -unique [lmap pin [[lindex [$supply getBTerms] 0] getBPins] {[[lindex [$pin getBoxes] 0] getTechLayer] getName}]]
  if {$pin_layers ne "TopMetal1"} {
    fail "$net pins are on $pin_layers, expected TopMetal1"
  }
}

if {$failures} {
  puts "floor plan check: $failures failures in $database"
  exit 1
}
puts "floor plan check: clean ($database)"
