source flow/csa_top.legalize.tcl
source flow/csa_top.rc.tcl

set corner slow

# DELAY STEPS
# Buffers go in ahead of INPUT while each brings MEASURE closer to TARGET, so that the result
# lands within half a step. Delay cells would take fewer steps, but they keep only 0.27 of their
# slow delay at fast, where the tree's buffers keep about half: on the seventh pass's first tree
# the partition pins, padded with them to a 0.3 ns lead at slow, came out 0.1 ns behind the top's
# mean at fast.
proc pad_delay {input target measure prefix location} {
  set index 0
  set latency [{*}$measure]
  foreach master {sg13g2_buf_1} {
    while {$latency < $target} {
      set delay [place_cell $master ${prefix}_delay$index $location]
      set next [odb::dbNet_create $::block ${prefix}_delayed$index]
      $next setSigType CLOCK
      set previous [$input getNet]
      $input disconnect
      [$delay findITerm A] connect $previous
      [$delay findITerm X] connect $next
      $input connect $next
      estimate_parasitics -placement
      set later [{*}$measure]
      if {$later - $target > $target - $latency} {
        $input disconnect
        $input connect $previous
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $next
        estimate_parasitics -placement
        break
      }
      set latency $later
      incr index
    }
  }
  return $index
}

# PARTITION CLOCK PINS
# Each partition's clock pin gets a repeated wire of its own from the clock port, the earliest
# point there is, led by a buffer at the port. Every pin is brought by delay cells ahead of its
# last buffer to the latest of them, or later where the top's mean asks for it: the partitions'
# flops are to sit the tree lead after the top's registers. The pins then differ by less than a
# delay step, where they differed by 0.5 ns.
set inside {}
set latency_list [open $block_latency_file]
foreach line [split [read $latency_list] "\n"] {
  if {[string match "#*" $line] || [llength $line] < 3} continue
  dict set inside [lindex $line 0] [lindex $line 1]
}
close $latency_list
set root [[$block findBTerm core_clk] getNet]
set partitions [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] in $block_masters ? $inst : [continue]}
}]

foreach inst $partitions {
  set pin [$inst findITerm core_clk]
  set box [$pin getBBox]
  set pin_location [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set name [$inst getName]_clk
  set far_end [repeated_wire $name $root [net_driver_location $root] $pin_location $partition_repeater_spacing 1]
  set buffer [place_cell sg13g2_buf_16 ${name}_driver $pin_location]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $far_end
  [$buffer findITerm X] connect $net
  move_pins [list $pin] $net
}
estimate_parasitics -placement

set top_mean [mean_latency core_clk $corner]
set latest [tcl::mathfunc::max {*}[lmap inst $partitions {latency_of "[$inst getName]/core_clk" core_clk $corner}]]
set target [expr {max($top_mean - ([dict get $inside core_clk] - $top_tree_lead) * 1e-9, $latest)}]
puts [format "partition pins: top mean %.3f ns, partition inside %.3f ns, latest pin %.3f ns, pin target %.3f ns" \
  [expr {$top_mean * 1e9}] [dict get $inside core_clk] [expr {$latest * 1e9}] [expr {$target * 1e9}]]
foreach inst $partitions {
  set pin_name "[$inst getName]/core_clk"
  set buffer [$block findInst [$inst getName]_clk_driver]
  set count [pad_delay [$buffer findITerm A] $target [list latency_of $pin_name core_clk $corner] \
    [$inst getName]_clk [inst_center $buffer]]
  puts [format "%s: %d delay cells, reached %.3f ns" $pin_name $count [expr {[latency_of $pin_name core_clk $corner] * 1e9}]]
}

# TOP TREE DELAY
# The top's own tree starts later instead: delay cells between the clock port and the tree's root
# buffers hold the top's registers back until their mean meets that of the partitions' flops, less
# the lead set for the TX outputs.
set pin_sum 0.0
foreach inst $partitions {
  set pin_sum [expr {$pin_sum + [latency_of "[$inst getName]/core_clk" core_clk $corner]}]
}
set partition_mean [expr {$pin_sum / [llength $partitions] + ([dict get $inside core_clk] - $top_tree_lead) * 1e-9}]
set tree_loads [lmap pin [$root getITerms] {
  expr {[string match u_port*_clk_repeater* [[$pin getInst] getName]] ? [continue] : $pin}
}]
set tree_net [odb::dbNet_create $block core_clk_tree]
$tree_net setSigType CLOCK
foreach pin $tree_loads {
  $pin disconnect
  $pin connect $tree_net
}
set head [place_cell sg13g2_buf_16 core_clk_tree_driver [net_driver_location $root]]
[$head findITerm A] connect $root
[$head findITerm X] connect $tree_net
estimate_parasitics -placement
set count [pad_delay [$head findITerm A] $partition_mean [list mean_latency core_clk $corner] core_clk_tree \
  [net_driver_location $root]]
puts [format "top tree: %d delay cells, top mean %.3f ns, partition flops' mean %.3f ns" $count \
  [expr {[mean_latency core_clk $corner] * 1e9}] [expr {$partition_mean * 1e9}]]

# SRAM CLOCKS
source flow/sram_leaves.tcl

# FANOUT ON CLOCK NETS
# The tree builder gives the root of each gated bank clock 16 leaves, twice Liberty's fanout limit.
# Such a net's loads are split into groups of at most eight by location, each behind a buffer of
# the driver's size.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] <= 8 || [llength [$net getBTerms]]} continue
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set master [[[$driver getInst] getMaster] getName]
  set index 0
  foreach group [leaf_groups $loads [expr {int(ceil([llength $loads] / 8.0))}]] {
    set buffer [place_cell $master [$net getName]_split_buffer$index [centroid $group]]
    set split [odb::dbNet_create $block [$net getName]_split$index]
    $split setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $split
    move_pins $group $split
    incr index
  }
  puts "[$net getName]: [llength $loads] loads split behind $index buffers"
}

# LONG LEAVES
# A clock gate whose registers lie far apart gets one leaf across all of them: in top run 5 the
# leaf of _20156_ spanned 800 um, took 2.4 mm of wire and reached 500 ps of slew. A leaf whose
# registers span more than 600 um is cut by location, each part behind a buffer of its own. The
# cut adds a buffer to those registers, so it is kept for the few widest leaves.
set leaf_reach 600.0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] < 2} continue
  # Only leaves of registers alone: an SRAM stays on the leaf of its read registers, and a net
  # that also feeds buffers or clock gates lies inside a tree.
  set registers 1
  foreach iterm $loads {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match *lgcp* [$master getName]]} {
      set registers 0
      break
    }
  }
  if {!$registers} continue
  set xs [lmap iterm $loads {lindex [inst_center [$iterm getInst]] 0}]
  set ys [lmap iterm $loads {lindex [inst_center [$iterm getInst]] 1}]
  set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$span <= $leaf_reach} continue
  set index 0
  foreach group [leaf_groups $loads [expr {int(ceil($span / $leaf_reach))}]] {
    set buffer [place_cell sg13g2_buf_8 [$net getName]_reach_buffer$index [centroid $group]]
    set part [odb::dbNet_create $block [$net getName]_reach$index]
    $part setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $part
    move_pins $group $part
    incr index
  }
  puts [format "%s: sinks across %.0f um split behind %d buffers" [$net getName] $span $index]
}
estimate_parasitics -placement

# LINK PORT BUFFERS
# Each link port gets a buffer in the port strip, in front of the partition pin it serves. The
# receive data bits also pass two delay cells there. In shift, their hold at the partition pins
# counts from the rx_clk port, where the top has no tree of its own, against the 0.43 ns hold that
# the partition's view gives at the pin, and the second pass missed it by 0.61 ns. The partition
# had 2.46 ns of receive setup to give (partition run 3, slow corner). The chains and their nets
# are held from repair, which would judge the forwarded clocks by mixed corners and unmatch the
# bits of a link.
proc link_chain {port_name masters} {
  set bterm [$::block findBTerm $port_name]
  # Names without the bus brackets, which the SPEF would escape and sign-off's reader then misses.
  set base [string map {[ _ ] {}} $port_name]
  set port_net [$bterm getNet]
  set pins [lmap iterm [$port_net getITerms] {expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}}]
  set box [$bterm getBBox]
  set location [list [[$::block getCoreArea] xMin] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set chain {}
  set index 0
  foreach master $masters {
    lappend chain [place_cell $master ${base}_link$index $location]
    incr index
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set net $port_net
    foreach cell $chain {
      [$cell findITerm A] connect $net
      set net [odb::dbNet_create $::block "[$cell getName]_out"]
      $net setSigType [$port_net getSigType]
      [$cell findITerm X] connect $net
    }
    move_pins $pins $net
  } else {
    set net [odb::dbNet_create $::block "${base}_partition"]
    $net setSigType [$port_net getSigType]
    move_pins $pins $net
    foreach cell $chain {
      [$cell findITerm A] connect $net
      if {$cell eq [lindex $chain end]} {
        [$cell findITerm X] connect $port_net
      } else {
        set net [odb::dbNet_create $::block "[$cell getName]_out"]
        $net setSigType [$port_net getSigType]
        [$cell findITerm X] connect $net
      }
    }
  }
  foreach cell $chain {
    $cell setDoNotTouch 1
    foreach iterm [$cell getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}
foreach port [get_ports {rx_data*}] {
  link_chain [get_name $port] {sg13g2_buf_4 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1}
}
foreach port [get_ports {rx_clk* rx_rst_n*}] {
  link_chain [get_name $port] {sg13g2_buf_4}
}
# Each transmit bit and its forwarded clock pass the same two buffers. Every cell that the data
# and the clock pass apart costs the TX window 10% of its delay at slow under OCV: the two delay
# cells of the sixth pass (1.1 ns) cost 0.11 ns, and the window then failed in top run 5 by
# 0.175 ns (hold) and 0.087 ns (setup). The TX outputs' hold in shift is met by the top tree's lead.
foreach port [get_ports {tx_clk* tx_data*}] {
  link_chain [get_name $port] {sg13g2_buf_2 sg13g2_buf_4}
}
global_connect
estimate_parasitics -placement

# SCAN CHAIN ENDS
# A chain's first register, and the last where the chain ends at a scan output, is a port register
# in func, since the scan data pins keep their budgets there, and sign-off holds port registers
# within 0.5 ns of their clock's mean register arrival. Stitched by location, a chain can start or
# end on a register behind clock gates: in top run 19 five chain ends in the replay engine, behind
# two gates each, came 0.51 to 0.59 ns after the mean of core_clk. With the tree built, an end
# later or earlier than the mean by more than scan_end_aim changes places with the register among
# the chain's scan_end_reach nearest it whose arrival is nearest the mean, when that is nearer by
# scan_end_gain at least. The three scan data pins involved swap their nets, so any buffer on a
# scan net stays where it is. Synchronizer stages are left where the chain builder put them.
proc scan_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[scan_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend sinks $bterm
  }
  return $sinks
}

# The sink that a chain's last scan output feeds: the scan output port, or the buffer in front of it.
proc port_sink {port} {
  set net [$port getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] findITerm A]
    }
  }
  return $port
}

proc connect_sink {sink net} {
  $sink disconnect
  $sink connect $net
}

proc sync_stage {inst} {
  regexp {(stage|_s|_sync)[12](\\\[\d+\\\])?$} [regsub {\$.*$} [$inst getName] {}]
}

set chain_latencies {}
set chain_means {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[string match ltx_clk* $name]} continue
  lassign [::clock_arrival::measure $name] measured pins means
  if {![dict size $means]} continue
  dict set chain_means $name [dict get $means slow]
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL"} continue
    dict set chain_latencies [$iterm getInst] [list $name [dict get $corners slow]]
  }
}

set swapped 0
foreach port [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> index]} continue
  # the chain's registers in order, up to a sink that is not a top scan register
  set chain {}
  set net [$port getNet]
  while 1 {
    set scd {}
    foreach sink [scan_sinks $net] {
      if {![catch {$sink getMTerm} mterm] && [$mterm getName] eq "SCD"} {
        lappend scd $sink
      }
    }
    if {[llength $scd] != 1} break
    set inst [[lindex $scd 0] getInst]
    if {[lsearch -exact $chain $inst] >= 0} {
      error "scan chain $index loops at [$inst getName]"
    }
    lappend chain $inst
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      error "scan chain $index: [$inst getName] has no Q net"
    }
  }
  if {[llength $chain] < 3} continue
  set output_port [$block findBTerm "scan_out\[$index\]"]
  set to_port [expr {[[[lindex $chain end] findITerm Q] getNet] eq [$output_port getNet] || [lsearch -exact [scan_sinks [[[lindex $chain end] findITerm Q] getNet]] $output_port] >= 0}]
  foreach side [expr {$to_port ? {head tail} : {head}}] {
    set end [expr {$side eq "head" ? [lindex $chain 0] : [lindex $chain end]}]
    if {![dict exists $chain_latencies $end]} continue
    lassign [dict get $chain_latencies $end] clock latency
    set mean [dict get $chain_means $clock]
    set off [expr {abs($latency - $mean)}]
    if {$off <= $scan_end_aim} continue
    set count [llength $chain]
    set range [expr {$side eq "head" ? [list 1 [expr {min($scan_end_reach, $count - 2)}]] : [list [expr {max(1, $count - 1 - $scan_end_reach)}] [expr {$count - 2}]]}]
    set best -1
    set best_off $off
    for {set k [lindex $range 0]} {$k <= [lindex $range 1]} {incr k} {
      set inst [lindex $chain $k]
      if {[sync_stage $inst] || [sync_stage [lindex $chain [expr {$k - 1}]]] || [sync_stage [lindex $chain [expr {$k + 1}]]]} continue
      if {![dict exists $chain_latencies $inst]} continue
      set candidate [expr {abs([lindex [dict get $chain_latencies $inst] 1] - $mean)}]
      if {$candidate < $best_off} {
        set best $k
        set best_off $candidate
      }
    }
    if {$best < 0 || $off - $best_off < $scan_end_gain} {
      puts [format "scan ends: chain %s %s %s at %+.3f ns from the mean, no better register" $index $side [$end getName] [expr {($latency - $mean) * 1e9}]]
      continue
    }
    set mover [lindex $chain $best]
    set before [lindex $chain [expr {$best - 1}]]
    set after [lindex $chain [expr {$best + 1}]]
    set mover_in [[$mover findITerm SCD] getNet]
    set after_in [[$after findITerm SCD] getNet]
    if {$side eq "head"} {
      # C, F, ..., P, N: C takes the chain's input, F the net that fed N, N the net that fed C
      set first_in [[$end findITerm SCD] getNet]
      connect_sink [$mover findITerm SCD] $first_in
      connect_sink [$end findITerm SCD] $after_in
      connect_sink [$after findITerm SCD] $mover_in
      set chain [linsert [lreplace $chain $best $best] 0 $mover]
    } else {
      # ..., P, N, ..., L, C: N takes the net that fed C, C the net that fed the port, the port
      # the net that fed N
      set sink [port_sink $output_port]
      set out_in [$sink getNet]
      connect_sink [$after findITerm SCD] $mover_in
      connect_sink [$mover findITerm SCD] $out_in
      connect_sink $sink $after_in
      set chain [linsert [lreplace $chain $best $best] end $mover]
    }
    puts [format "scan ends: chain %s %s %s at %+.3f ns from the mean, %s takes its place at %+.3f ns" $index $side \
      [$end getName] [expr {($latency - $mean) * 1e9}] [$mover getName] \
      [expr {([lindex [dict get $chain_latencies $mover] 1] - $mean) * 1e9}]]
    incr swapped
  }
}
puts "scan ends: $swapped chain ends moved"
