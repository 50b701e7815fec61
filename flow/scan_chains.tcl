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

# PARTITION CHAINS
# Each chain of a hardened partition is continued at the top by a chain of the same clock. The
# partition's chain list names its scan pins, clock pin and length.
set tails {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $block_masters} continue
  set list [open $block_views/$master.scan_chains.txt]
  foreach line [split [read $list] "\n"] {
    if {[string trim $line] eq "" || [string match "#*" $line]} continue
    lassign $line index input output clock_pin length
    set clock_net [[$inst findITerm $clock_pin] getNet]
    set clock [lindex [lmap port [$clock_net getBTerms] {$port getName}] 0]
    if {$clock eq "" || [llength [get_clocks -quiet $clock]] == 0} {
      error "[$inst getName]/$clock_pin is not driven by a clock port"
    }
    if {![dict exists $domains $clock]} {
      dict set domains $clock {}
    }
    lassign [center $inst] x y
    set box [[$inst findITerm $input] getBBox]
    lappend tails [dict create inst $inst input $input output $output clock $clock \
      length $length y [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  close $list
}

# CHAIN COUNT
# Each domain gets the fewest chains within the length limit, and at least one for each partition
# chain it continues. Top flops fill the shortest chains first. The remaining scan ports go one at
# a time to the domain whose longest chain gets shorter by it, so that all chains shift in about
# the same time.
set scan_inputs [lsort -dictionary [lmap port [$block getBTerms] {
  expr {[regexp {^scan_in\[\d+\]$} [$port getName]] ? [$port getName] : [continue]}
}]]

proc fill_level {flops lengths} {
  set low 0
  set high [expr {$flops + [tcl::mathfunc::max 0 {*}$lengths]}]
  while {$low < $high} {
    set level [expr {($low + $high) / 2}]
    set room 0
    foreach length $lengths {
      incr room [expr {max(0, $level - $length)}]
    }
    if {$room >= $flops} {
      set high $level
    } else {
      set low [expr {$level + 1}]
    }
  }
  return $low
}

proc chain_lengths {clock count} {
  set lengths [lmap tail $::tails {
    expr {[dict get $tail clock] eq $clock ? [dict get $tail length] : [continue]}
  }]
  while {[llength $lengths] < $count} {
    lappend lengths 0
  }
  set flops [llength [dict get $::domains $clock]]
  set level [fill_level $flops $lengths]
  set shares {}
  set left $flops
  foreach length $lengths {
    set share [expr {min($left, max(0, $level - $length))}]
    lappend shares $share
    incr left -$share
  }
  list $lengths $shares
}

proc longest {clock count} {
  lassign [chain_lengths $clock $count] lengths shares
  tcl::mathfunc::max {*}[lmap length $lengths share $shares {expr {$length + $share}}]
}

set chain_count {}
dict for {clock flops} $domains {
  set tail_count [llength [lmap tail $tails {expr {[dict get $tail clock] eq $clock ? 1 : [continue]}}]]
  set count [expr {max($tail_count, 1)}]
  while {[longest $clock $count] > $scan_chain_length} {
    incr count
  }
  dict set chain_count $clock $count
}
while {[tcl::mathop::+ {*}[dict values $chain_count]] < [llength $scan_inputs]} {
  set best ""
  set best_gain 0
  dict for {clock count} $chain_count {
    set gain [expr {[longest $clock $count] - [longest $clock [expr {$count + 1}]]}]
    if {$gain > $best_gain} {
      set best $clock
      set best_gain $gain
    }
  }
  if {$best eq ""} break
  dict incr chain_count $best
}
if {[tcl::mathop::+ {*}[dict values $chain_count]] > [llength $scan_inputs]} {
  error "[tcl::mathop::+ {*}[dict values $chain_count]] chains are needed and [llength $scan_inputs] scan ports exist"
}

# ORDER BY LOCATION
# Each domain's top flops are cut into horizontal bands, one a chain, in the chains' order from
# north to south: chains that continue a partition chain by the height of its scan pin, then the
# top's own chains, which end nearest the scan ports on the south edge. A chain runs through its
# band in an even number of strips, west from the east edge and back.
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
  set chain_tails [lmap tail $tails {expr {[dict get $tail clock] eq $clock ? $tail : [continue]}}]
  set chain_tails [lsort -command {apply {{a b} {expr {[dict get $b y] - [dict get $a y]}}}} $chain_tails]
  while {[llength $chain_tails] < $count} {
    lappend chain_tails {}
  }
  lassign [chain_lengths $clock $count] lengths shares
  set shares [lmap tail $chain_tails {
    set length [expr {$tail eq "" ? 0 : [dict get $tail length]}]
    set position [lsearch -exact -integer $lengths $length]
    set lengths [lreplace $lengths $position $position -1]
    lindex $shares $position
  }]

  set bands {}
  set band {}
  set taken 0
  set goal [lindex $shares 0]
  foreach unit $units {
    while {$taken >= $goal && [llength $bands] < $count - 1} {
      lappend bands $band
      set band {}
      set goal [expr {$goal + [lindex $shares [llength $bands]]}]
    }
    lappend band $unit
    incr taken [llength [lindex $unit 2]]
  }
  lappend bands $band
  while {[llength $bands] < $count} {
    lappend bands {}
  }

  foreach band $bands tail $chain_tails {
    set chain {}
    if {[llength $band]} {
      set top [lindex $band 0 1]
      set height [expr {$top - [lindex $band end 1] + 1}]
      set strips [expr {2 * max(1, round($height / (2 * $strip_height)))}]
      set strip_units {}
      foreach unit $band {
        set strip [expr {min($strips - 1, int(($top - [lindex $unit 1]) * $strips / $height))}]
        dict lappend strip_units $strip $unit
      }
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
    }
    if {[llength $chain] == 0 && $tail eq ""} continue
    lappend chains [list $clock $chain $tail]
  }
}

# PORTS
# Chains and port pairs are matched in the order above.
set scan_inputs [lsort -command {apply {{a b} {
  set box_a [[$::block findBTerm $a] getBBox]
  set box_b [[$::block findBTerm $b] getBBox]
  expr {[$box_b yMin] - [$box_a yMin]}
}}} $scan_inputs]

# STITCHING
# The scan output replaces the tie cell that held it low, and a partition's scan input the tie
# cell that held it. Where a chain enters a partition behind top flops, a lockup latch on the last
# flop's clock holds the bit through the high phase, so that the partition's clock may arrive up
# to half a period late.
set scan_enable [$block findNet scan_en]
set lockup_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]

proc release_tie {net} {
  if {$net eq "NULL"} return
  foreach pin [$net getITerms] {
    if {[string match sg13g2_tie* [[[$pin getInst] getMaster] getName]]} {
      set driven [llength [$net getITerms]]
      if {$driven <= 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy [$pin getInst]
      }
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

proc drive_output {port net} {
  set tied [$port getNet]
  $port disconnect
  $port connect $net
  release_tie $tied
}

set chain_list [open $build/scan_chains.txt w]
puts $chain_list "# chain scan_in scan_out clock flops"
set flop_count [tcl::mathop::+ {*}[lmap chain $chains {llength [lindex $chain 1]}]]
puts "scan chains: $flop_count flops in [llength $chains] chains, [llength $tails] partition chains"
foreach entry $chains input [lrange $scan_inputs 0 [expr {[llength $chains] - 1}]] {
  lassign $entry clock chain tail
  set index [regsub {^scan_in\[(\d+)\]$} $input {\1}]
  set input_port [$block findBTerm $input]
  set output_port [$block findBTerm "scan_out\[$index\]"]

  set net [$input_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $input]
    $input_port connect $net
  }
  set wire 0
  if {[llength $chain]} {
    set previous [center [lindex $chain 0]]
  }
  foreach inst $chain {
    attach [$inst findITerm SCD] $net
    attach [$inst findITerm SCE] $scan_enable
    set net [output_net $inst]
    lassign [center $inst] x y
    incr wire [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    set previous [list $x $y]
  }

  set length [llength $chain]
  set ends [list [expr {[llength $chain] ? [[lindex $chain 0] getName] : $input}]]
  if {$tail ne ""} {
    set partition [dict get $tail inst]
    if {[llength $chain]} {
      set last [lindex $chain end]
      lassign [$last getLocation] x y
      set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$index"]
      set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_$index"]
      foreach cell [list $lockup $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      set high [odb::dbNet_create $block "scan_lockup_high_$index"]
      [$tie findITerm L_HI] connect $high
      [$lockup findITerm RESET_B] connect $high
      [$lockup findITerm GATE_N] connect [[$last findITerm CLK] getNet]
      [$lockup findITerm D] connect $net
      set net [odb::dbNet_create $block "scan_lockup_out_$index"]
      [$lockup findITerm Q] connect $net
    }
    set pin [$partition findITerm [dict get $tail input]]
    set tied [$pin getNet]
    $pin disconnect
    $pin connect $net
    release_tie $tied
    set pin [$partition findITerm [dict get $tail output]]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$partition getName]_[dict get $tail output]"]
      $pin connect $net
    }
    incr length [dict get $tail length]
    lappend ends "[$partition getName]/[dict get $tail output]"
  } else {
    lappend ends [[lindex $chain end] getName]
  }
  drive_output $output_port $net

  puts $chain_list "$index $input scan_out\[$index\] $clock $length"
  puts [format "chain %d: %-9s %4d flops, %4d at this level, %6.0f um, %s to %s" $index $clock \
    $length [llength $chain] [expr {$wire / double($dbu)}] {*}$ends]
}
close $chain_list
