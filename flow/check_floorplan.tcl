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
set chain_limit 800
if {$scan_chain_length > $chain_limit} {
  fail "scan chains of $scan_chain_length flops, at most $chain_limit planned"
}
# A partition routes up to Metal5 and leaves TopMetal1 to its supply straps, which the top
# overlays; the top routes up to TopMetal1, the stack's top layer.
set expected_layers [dict get {csa_port Metal2-Metal5 csa_top Metal2-TopMetal1} $level]
if {$signal_layers ne $expected_layers} {
  fail "signal layers $signal_layers, expected $expected_layers"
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
  # Link pins only: rx_core_ack goes to the top on the east edge.
  if {$level eq "csa_port" && [regexp {^rx_(clk|data|rst_n)} $name] && $y < $middle} {
    fail "pin $name is in the south half"
  }
  if {$level eq "csa_port" && [regexp {^tx_(clk|data)} $name] && $y > $middle} {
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
    if {[orient $partition] ne "R0" || abs($x0 - [lindex $core_box 0] - $port_strip) > $site_width} {
      fail [format "%s is not R0 with its west edge %.1f um inside the core" $partition $port_strip]
    }
    if {$top - $y1 > $partition_channel + 0.01} {
      fail [format "%s leaves a channel of %.2f um above it" $partition [expr {$top - $y1}]]
    }
    set top $y0
  }
  # Every supply strap of a partition lies under a top strap of its net.
  foreach partition $partitions {
    lassign [[$block findInst $partition] getLocation] x0 y0
    foreach net {VDD VSS} {
      set straps {}
      foreach wire [[$block findNet $net] getSWires] {
        foreach shape [$wire getWires] {
          if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal1"} {
            lappend straps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
      }
      set master [[$block findInst $partition] getMaster]
      foreach pin [[$master findMTerm $net] getMPins] {
        foreach box [$pin getGeometry] {
          if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
          set covered 0
          foreach strap $straps {
            lassign $strap sx0 sy0 sx1 sy1
            if {$sx0 <= $x0 + [$box xMin] && $sx1 >= $x0 + [$box xMax] && $sy0 <= $y0 + [$box yMin] && $sy1 >= $y0 + [$box yMax]} {
              set covered 1
              break
            }
          }
          if {!$covered} {
            fail [format "%s %s pin at x = %.2f um has no top strap over it" $partition $net [um [expr {$x0 + [$box xMin]}]]]
          }
        }
      }
    }
  }

  foreach bank [instances_of RM_IHPSG13_1P_1024x64_c2_bm_bist] index {0 1 2 3 4 5 6 7} {
    set expected [expr {$index % 2 ? "MX" : "R0"}]
    if {[orient $bank] ne $expected} {
      fail "$bank is [orient $bank], expected $expected"
    }
  }
}

# SCAN
# Repair buffers may stand on the scan nets, so nets are followed through buffers.
proc is_buffer {inst} {
  regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

proc source_net {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} break
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {$master eq "sg13g2_slgcp_1"} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return [$driver getName]
    }
  }
  return "none"
}

# Scan inputs and scan outputs that a net reaches, through buffers.
proc scan_sinks {net} {
  set sinks {}
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach port [$net getBTerms] {
    if {[string match scan_out* [$port getName]]} {
      lappend sinks $port
    }
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set inst [$pin getInst]
    if {[[$pin getMTerm] getName] eq "SCD"} {
      lappend sinks $pin
    } elseif {[is_buffer $inst]} {
      lappend sinks {*}[scan_sinks [[$inst findITerm X] getNet]]
    }
  }
  return $sinks
}

proc first_stage {inst} {
  regsub {\$.*$} [$inst getName] {} name
  regexp {(stage|_s|_sync)1(\\\[\d+\\\])?$} $name
}

set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master]} {
    fail "[$inst getName] is a $master, not a scan flop"
    break
  }
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL" && ([$enable getNet] eq "NULL" || [[source_net [$enable getNet]] getName] ne "scan_en")} {
    fail "[$inst getName] ($master) has no scan enable"
  }
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}

set stitched {}
foreach port [lsort -dictionary [lmap port [$block getBTerms] {expr {[string match scan_in* [$port getName]] ? [$port getName] : [continue]}}]] {
  set index [regsub {^scan_in\[(\d+)\]$} $port {\1}]
  set net [[$block findBTerm $port] getNet]
  set chain {}
  set domain ""
  set end ""
  while {1} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      if {[llength $chain] || [llength $sinks]} {
        fail "chain $index: [llength $sinks] scan sinks after [llength $chain] flops"
      }
      break
    }
    set sink [lindex $sinks 0]
    if {[string match *dbBTerm* $sink]} {
      set end [$sink getName]
      break
    }
    set inst [$sink getInst]
    if {[dict exists $stitched $inst]} {
      fail "chain $index: [$inst getName] is already on chain [dict get $stitched $inst]"
      break
    }
    dict set stitched $inst $index
    lappend chain $inst
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    if {$domain eq ""} {
      set domain $clock
    } elseif {$clock ne $domain} {
      fail "chain $index: [$inst getName] is clocked from $clock, the chain from $domain"
      break
    }
    set net [[$inst findITerm Q] getNet]
  }
  if {![llength $chain]} continue
  puts [format "chain %d: %d flops from %s" $index [llength $chain] $domain]
  if {$end ne "scan_out\[$index\]"} {
    fail "chain $index from $port ends at [expr {$end eq "" ? "no scan output" : $end}]"
  }
  if {[llength $chain] > $chain_limit} {
    fail "chain $index has [llength $chain] flops, more than $chain_limit"
  }
  if {[first_stage [lindex $chain end]]} {
    fail "chain $index ends on the synchronizer stage [[lindex $chain end] getName]"
  }
}
if {[dict size $stitched] != $scan_flops} {
  fail "[expr {$scan_flops - [dict size $stitched]}] of $scan_flops scan flops are on no chain"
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
