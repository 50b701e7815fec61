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
# On the placement's estimate (flow/csa_top.scan_ends.tcl).
source flow/csa_top.scan_ends.tcl
swap_scan_ends tree $scan_end_aim
