set corner slow

# TX CLUSTER
# The forwarded clock's divider and the 20 data flops hang on a branch of their own from the
# clock pin, so that their insertion stays near 1.1 ns while the rest of the tree balances.
set tx_registers [get_fanin -flat -to [get_ports {tx_clk tx_data*}] -startpoints_only -only_cells]
set tx_sinks [lmap cell $tx_registers {[sta::sta_to_db_inst $cell] findITerm CLK}]
set root [[$block findBTerm core_clk] getNet]
set tx_driver [clock_branch tx_cluster_clk $root $tx_sinks 3 sg13g2_buf_16 sg13g2_buf_8]
puts "tx cluster: [llength $tx_sinks] flops on a branch from core_clk"

# The branch crosses the partition from the clock pin, so it gets repeaters on the way.
set net [repeated_wire tx_cluster_clk $root [net_driver_location $root] [inst_center $tx_driver] $tx_repeater_spacing]
set driver_input [$tx_driver findITerm A]
$driver_input disconnect
$driver_input connect $net

# Delay cells ahead of the branch driver bring the cluster to its planned insertion.
set tx_pin [lindex [pin_names [list [lindex $tx_sinks 0]]] 0]
estimate_parasitics -placement
set index 0
while {[latency_of $tx_pin core_clk $corner] < ($tx_branch_latency - 0.1) * 1e-9} {
  set delay [place_cell sg13g2_dlygate4sd1_1 tx_cluster_clk_delay$index [inst_center $tx_driver]]
  set next [odb::dbNet_create $block tx_cluster_clk_delayed$index]
  $next setSigType CLOCK
  set input [$driver_input getNet]
  $driver_input disconnect
  [$delay findITerm A] connect $input
  [$delay findITerm X] connect $next
  $driver_input connect $next
  estimate_parasitics -placement
  incr index
}
puts [format "tx cluster: %d delay cells, insertion %.3f ns" $index [expr {[latency_of $tx_pin core_clk $corner] * 1e9}]]

# RX CAPTURE FLOPS
# The 20 capture flops hang on one driver with three leaves, so that their skew stays within
# 0.1 ns. The driver taps the receive tree where its leaves come out at the domain's mean.
set capture [get_fanout -flat -from [get_ports rx_data*] -endpoints_only -only_cells]
set capture_sinks [lmap cell $capture {[sta::sta_to_db_inst $cell] findITerm CLK}]
set capture_names [pin_names $capture_sinks]
set mean [mean_latency rx_clk $corner $capture_names]
set before [tcl::mathfunc::max {*}[lmap name $capture_names {latency_of $name rx_clk $corner}]]
set root [[$block findBTerm rx_clk] getNet]
set capture_driver [clock_branch rx_capture_clk $root $capture_sinks 3 sg13g2_buf_8 sg13g2_buf_4]
estimate_parasitics -placement
set branch [expr {[latency_of [lindex $capture_names 0] rx_clk $corner] - [latency_of "[$capture_driver getName]/A" rx_clk $corner]}]
lassign [nearest_net rx_clk $corner [expr {$mean - $branch}] $root] tap tap_latency
set driver_input [$capture_driver findITerm A]
$driver_input disconnect
$driver_input connect $tap
puts [format "rx capture: %d flops, branch %.3f ns, tap %s at %.3f ns, mean %.3f ns, before %.3f ns" \
  [llength $capture_sinks] [expr {$branch * 1e9}] [$tap getName] [expr {$tap_latency * 1e9}] [expr {$mean * 1e9}] [expr {$before * 1e9}]]

# RECEIVE TREE INSERTION
# With its gates and buffers kept in the receive fence, the receive tree came out at 1.02 to
# 1.18 ns on the routed extraction (a trial of this stage on partition run 17's placement), under
# the specification's 1.2 to 1.8 ns. The rx_clk pin now drives an sg13g2_buf_16 beside it, which
# drives the tree's roots, and delay cells go ahead of that buffer until the earliest register
# comes at rx_tree_floor or later on the placement's estimate, which reads the routed registers
# early (by about 0.06 ns with the tree builder's buffers every 150 um, 0.26 ns at 300 um).
proc earliest_arrival {clock} {
  tcl::mathfunc::min {*}[lmap pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    get_property $pin arrival_max_rise
  }]
}
set root [[$block findBTerm rx_clk] getNet]
set tree_roots [lmap pin [$root getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
set rx_driver [place_cell sg13g2_buf_16 rx_clk_pin_driver [net_driver_location $root]]
set driven [odb::dbNet_create $block rx_clk_pin_driven]
$driven setSigType CLOCK
foreach pin $tree_roots {
  $pin disconnect
  $pin connect $driven
}
set driver_input [$rx_driver findITerm A]
$driver_input connect $root
[$rx_driver findITerm X] connect $driven
estimate_parasitics -placement
set index 0
while {[earliest_arrival rx_clk] < $rx_tree_floor} {
  set delay [place_cell sg13g2_dlygate4sd1_1 rx_clk_delay$index [inst_center $rx_driver]]
  set next [odb::dbNet_create $block rx_clk_delayed$index]
  $next setSigType CLOCK
  set input [$driver_input getNet]
  $driver_input disconnect
  [$delay findITerm A] connect $input
  [$delay findITerm X] connect $next
  $driver_input connect $next
  estimate_parasitics -placement
  incr index
}
puts [format "rx tree: %d delay cells, earliest register %.3f ns, mean %.3f ns" $index \
  [earliest_arrival rx_clk] [expr {[mean_latency rx_clk $corner] * 1e9}]]

# RX DATA DELAY
# The capture flops come near 1.27 ns after the rx_clk pin on the placement's estimate, and data
# leaves the pin 1.1 ns after the edge at the earliest, so each rx_data path needs some delay for
# hold. Left to the hold repair, a path that misses by a little gets whatever cell the repair
# picks: in partition run 20, 18 bits got an sg13g2_dlygate4sd3_1 and 0.69 ns of hold slack at
# slow and bits 11 and 12 none, with 0.14 ns, which spread data minus clock over 0.65 ns against
# the partition's 0.4 ns of data mismatch. Every bit now gets the same cells here, placed at its
# capture flop, one layer at a time while a layer raises the least of setup and hold slack over the
# 20 paths at both corners. That centres data minus clock in the window (Timing budgets, RX: near
# +0.15 ns at slow), and the repairs that follow find nothing to pad on these paths.
proc rx_capture_margin {} {
  set least ""
  foreach corner {slow fast} {
    foreach path_delay {max min} {
      set path [find_timing_paths -from [get_ports rx_data*] -path_delay $path_delay -corner $corner]
      set slack [get_property $path slack]
      set least [expr {$least eq "" ? $slack : min($least, $slack)}]
    }
  }
  return $least
}
set rx_data_pins {}
foreach port [get_ports rx_data*] {
  set ends [get_fanout -flat -from $port -endpoints_only]
  if {[llength $ends] != 1} {
    error "rx data delay: [get_full_name $port] reaches [llength $ends] endpoints"
  }
  set flop [sta::sta_to_db_inst [get_cells -of_objects $ends]]
  lappend rx_data_pins [$flop findITerm [get_property $ends lib_pin_name]]
}
set rx_margin [rx_capture_margin]
puts [format "rx data delay: least slack %.3f ns without delay cells" $rx_margin]
set rx_layers {}
for {set layer 0} {$layer < $rx_delay_layers} {incr layer} {
  set added {}
  foreach pin $rx_data_pins {
    set input [$pin getNet]
    set delay [place_cell [lindex $rx_delay_candidates 0] rx_data_delay${layer}_[llength $added] [inst_center [$pin getInst]]]
    set next [odb::dbNet_create $block rx_data_delayed${layer}_[llength $added]]
    $pin disconnect
    [$delay findITerm A] connect $input
    [$delay findITerm X] connect $next
    $pin connect $next
    lappend added [list $delay $next $input]
  }
  set best ""
  foreach candidate $rx_delay_candidates {
    foreach entry $added {
      [lindex $entry 0] swapMaster [[ord::get_db] findMaster $candidate]
    }
    estimate_parasitics -placement
    set margin [rx_capture_margin]
    puts [format "rx data delay: layer %d of %s, least slack %.3f ns" $layer $candidate $margin]
    if {$best eq "" || $margin > $best_margin} {
      set best $candidate
      set best_margin $margin
    }
  }
  if {$best_margin <= $rx_margin} {
    foreach entry $added pin $rx_data_pins {
      lassign $entry delay next input
      $pin disconnect
      $pin connect $input
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $next
    }
    estimate_parasitics -placement
    break
  }
  foreach entry $added {
    [lindex $entry 0] swapMaster [[ord::get_db] findMaster $best]
  }
  estimate_parasitics -placement
  set rx_margin $best_margin
  lappend rx_layers $best
}
puts [format "rx data delay: %s on each bit, least slack %.3f ns" [expr {[llength $rx_layers] ? [join $rx_layers {, }] : "nothing"}] $rx_margin]

# SRAM CLOCKS
source flow/sram_leaves.tcl
# Cells added inside a fence join it before legalization, which would push them out of it.
source flow/fence_members.tcl
detailed_placement
estimate_parasitics -placement

# FORWARDED CLOCK DELAY
# The delay cell after the divider is chosen from the placed arcs at both corners, so that the
# forwarded clock trails the data by the designed offset. The margins are those of the top's
# sign-off, where the partition is a Liberty view: setup needs the early clock arc plus 0.035 ns to
# exceed the late data arc, and hold needs the late clock arc less the early data arc below 0.55 ns.
# The arcs are measured as data paths, because with both corners loaded the forwarded clock's
# latency mixes them, and this stage reads the constraints without it.
set delay_cell [sta::sta_to_db_inst [get_cells -filter "ref_name =~ sg13g2_dlygate*" [get_fanin -flat -only_cells -to [get_ports tx_clk]]]]
proc arrival {to corner side} {
  set paths [find_timing_paths -to $to -unconstrained -corner $corner -path_delay $side -group_path_count 40 -endpoint_path_count 1]
  set times [lmap path $paths {get_property [lindex [get_property $path points] end] arrival}]
  if {$side eq "max"} {
    return [tcl::mathfunc::max {*}$times]
  }
  tcl::mathfunc::min {*}$times
}
set best ""
foreach candidate $tx_delay_candidates {
  $delay_cell swapMaster [[ord::get_db] findMaster $candidate]
  estimate_parasitics -placement
  set margin ""
  set line $candidate
  foreach arc_corner {slow fast} {
    set data_late [arrival [get_ports tx_data*] $arc_corner max]
    set data_early [arrival [get_ports tx_data*] $arc_corner min]
    set clock_late [arrival [get_ports tx_clk] $arc_corner max]
    set clock_early [arrival [get_ports tx_clk] $arc_corner min]
    set setup [expr {$clock_early + 0.035 - $data_late}]
    set hold [expr {0.55 - ($clock_late - $data_early)}]
    set margin [expr {$margin eq "" ? min($setup, $hold) : min($margin, $setup, $hold)}]
    append line [format "  %s: data %.3f-%.3f clock %.3f-%.3f setup %.3f hold %.3f" $arc_corner \
      $data_early $data_late $clock_early $clock_late $setup $hold]
  }
  puts "tx delay $line"
  if {$best eq "" || $margin > $best_margin} {
    set best $candidate
    set best_margin $margin
  }
}
$delay_cell swapMaster [[ord::get_db] findMaster $best]
puts [format "tx delay: %s, least margin %.3f ns" $best $best_margin]

# The cluster's output nets are held from repair, which would judge them by mixed corners.
foreach port [get_ports {tx_clk tx_data*}] {
  [[$block findBTerm [get_name $port]] getNet] setDoNotTouch 1
}
set_dont_touch [get_nets -of_objects [get_pins -of_objects $tx_registers -filter "direction == output"]]
