set corner slow

# CLOCK PIN DRIVER
# The core_clk pin stands at the partition's south-east corner and the tree builder's roots near
# its middle, so whatever drives the pin drove about 900 um of wire: on the routed extraction of
# partition run 17 the roots' inputs came 0.32 ns after the pin behind the constraints' driving
# cell (0.18 ns on the placement's estimate), and the registers' mean arrival was 1.56 ns against
# the specification's 1.5 ns inside a partition. An sg13g2_buf_16 at the pin now drives the roots.
# The TX cluster's branch keeps a wire of its own from the pin.
set root [[$block findBTerm core_clk] getNet]
set tree_roots [lmap pin [$root getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
set pin_driver [place_cell sg13g2_buf_16 core_clk_pin_driver [net_driver_location $root]]
set driven [odb::dbNet_create $block core_clk_pin_driven]
$driven setSigType CLOCK
foreach pin $tree_roots {
  $pin disconnect
  $pin connect $driven
}
[$pin_driver findITerm A] connect $root
[$pin_driver findITerm X] connect $driven
puts "core_clk pin driver: [llength $tree_roots] tree roots"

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
# comes at rx_tree_floor or later on the placement's estimate, which read the routed registers
# about 0.06 ns early in that trial.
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
