set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc base_name {inst} {
  regsub {\$.*$} [$inst getName] {} name
  return $name
}

proc first_stage {inst} {
  regexp {(stage|_s|_sync)1(\\\[\d+\\\])?$} [base_name $inst]
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc attach {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc output_net {inst} {
  set pin [$inst findITerm Q]
  if {[$pin getNet] eq "NULL"} {
    $pin connect [odb::dbNet_create $::block "[base_name $inst]_scan"]
  }
  $pin getNet
}

# FLOPS BY CLOCK DOMAIN
set domains {}
set domain_of {}
foreach clock [all_clocks] {
  set flops {}
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SCD] eq "NULL"} continue
    if {[dict exists $domain_of $inst]} {
      error "scan flop [$inst getName] is clocked by both [dict get $domain_of $inst] and [get_name $clock]"
    }
    dict set domain_of $inst [get_name $clock]
    lappend flops $inst
  }
  if {[llength $flops]} {
    dict set domains [get_name $clock] $flops
  }
}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![dict exists $domain_of $inst]} {
    error "scan flop [$inst getName] has no clock"
  }
}

# SYNCHRONIZER PAIRS
# A synchronizer's first stage (stage1, *_s1 or *_sync1) is followed on its chain by its own second
# stage, so that no chain ends on it and its output reaches no other flop.
set by_name {}
dict for {inst clock} $domain_of {
  dict set by_name [base_name $inst] $inst
}
set second_stage {}
dict for {name inst} $by_name {
  if {[regsub {(stage|_s|_sync)1(\\\[\d+\\\])?$} $name {\12\2} partner]} {
    if {[dict exists $by_name $partner]} {
      set other [dict get $by_name $partner]
      if {[dict get $domain_of $other] eq [dict get $domain_of $inst]} {
        dict set second_stage $inst $other
      }
    }
  }
}
set paired [dict values $second_stage]

# CHAIN COUNT
# Each domain gets the fewest chains within the length limit. The remaining scan ports go one at a
# time to the domain with the longest chains, so that all of them shift in about the same time.
set scan_inputs [lsort -dictionary [lmap port [$block getBTerms] {
  expr {[regexp {^scan_in\[\d+\]$} [$port getName]] ? [$port getName] : [continue]}
}]]
set chain_count {}
dict for {clock flops} $domains {
  dict set chain_count $clock [expr {int(ceil([llength $flops] / double($scan_chain_length)))}]
}
while {[tcl::mathop::+ {*}[dict values $chain_count]] < [llength $scan_inputs]} {
  set longest ""
  dict for {clock count} $chain_count {
    set length [expr {[llength [dict get $domains $clock]] / double($count)}]
    if {$longest eq "" || $length > $longest_length} {
      set longest $clock
      set longest_length $length
    }
  }
  dict incr chain_count $longest
}
if {[tcl::mathop::+ {*}[dict values $chain_count]] > [llength $scan_inputs]} {
  error "[tcl::mathop::+ {*}[dict values $chain_count]] chains are needed and [llength $scan_inputs] scan ports exist"
}

# ORDER BY LOCATION
# Each domain is cut into horizontal bands of equal flop count, one a chain. A chain runs through
# its band in an even number of strips, west from the east edge and back, so that it starts and
# ends near the scan ports.
set strip_height [expr {50.0 * $dbu}]
set chains {}
dict for {clock flops} $domains {
  set units {}
  foreach inst $flops {
    if {$inst in $paired} continue
    set unit [list $inst]
    if {[dict exists $second_stage $inst]} {
      lappend unit [dict get $second_stage $inst]
    }
    lappend units [list {*}[center $inst] $unit]
  }
  set units [lsort -integer -decreasing -index 1 $units]
  set count [dict get $chain_count $clock]
  set share [expr {[llength $flops] / double($count)}]
  set bands {}
  set band {}
  set taken 0
  foreach unit $units {
    lappend band $unit
    incr taken [llength [lindex $unit 2]]
    if {$taken >= $share * ([llength $bands] + 1) && [llength $bands] < $count - 1} {
      lappend bands $band
      set band {}
    }
  }
  lappend bands $band

  foreach band $bands {
    set top [lindex $band 0 1]
    set height [expr {$top - [lindex $band end 1] + 1}]
    set strips [expr {2 * max(1, round($height / (2 * $strip_height)))}]
    set strip_units {}
    foreach unit $band {
      set strip [expr {min($strips - 1, int(($top - [lindex $unit 1]) * $strips / $height))}]
      dict lappend strip_units $strip $unit
    }
    set chain {}
    for {set strip 0} {$strip < $strips} {incr strip} {
      if {![dict exists $strip_units $strip]} continue
      set order [expr {$strip % 2 ? "-increasing" : "-decreasing"}]
      foreach unit [lsort -integer $order -index 0 [dict get $strip_units $strip]] {
        lappend chain {*}[lindex $unit 2]
      }
    }
    # A first stage whose second stage was not found moves from the end to the start.
    if {[first_stage [lindex $chain end]]} {
      set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
    }
    if {[first_stage [lindex $chain end]]} {
      error "chain of $clock ends on the synchronizer stage [[lindex $chain end] getName]"
    }
    lappend chains [list $clock $chain]
  }
}

# PORTS
# Chains and port pairs are matched from north to south.
proc port_y {name} {
  set box [[$::block findBTerm $name] getBBox]
  expr {([$box yMin] + [$box yMax]) / 2}
}
proc chain_y {chain} {
  set sum 0
  foreach inst $chain {
    incr sum [lindex [center $inst] 1]
  }
  expr {$sum / [llength $chain]}
}
set scan_inputs [lsort -command {apply {{a b} {expr {[port_y $b] - [port_y $a]}}}} $scan_inputs]
set chains [lsort -command {apply {{a b} {expr {[chain_y [lindex $b 1]] - [chain_y [lindex $a 1]]}}}} $chains]

# STITCHING
# The scan output replaces the tie cell that held it low.
set scan_enable [$block findNet scan_en]
puts "scan chains: [dict size $domain_of] flops in [llength $chains] chains"
foreach entry $chains input [lrange $scan_inputs 0 [expr {[llength $chains] - 1}]] {
  lassign $entry clock chain
  set index [regsub {^scan_in\[(\d+)\]$} $input {\1}]
  set input_port [$block findBTerm $input]
  set output_port [$block findBTerm "scan_out\[$index\]"]

  set net [$input_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $input]
    $input_port connect $net
  }
  set wire 0
  set previous [center [lindex $chain 0]]
  foreach inst $chain {
    attach [$inst findITerm SCD] $net
    attach [$inst findITerm SCE] $scan_enable
    set net [output_net $inst]
    lassign [center $inst] x y
    incr wire [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    set previous [list $x $y]
  }

  set tied [$output_port getNet]
  $output_port disconnect
  $output_port connect $net
  if {$tied ne "NULL"} {
    foreach pin [$tied getITerms] {
      if {[string match sg13g2_tie* [[[$pin getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$pin getInst]
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  puts [format "chain %d: %-8s %4d flops, %6.0f um, %s to %s" $index $clock [llength $chain] \
    [expr {$wire / double($dbu)}] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
