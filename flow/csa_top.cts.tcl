set corner slow

# PARTITION CLOCK PINS
# Each partition's clock pin is fed early by the partition's own mean insertion, so that its flops
# come out at the mean of the top's. The pin hangs on a buffer beside the tree net whose latency
# brings it nearest that target, with repeaters along the way to the pin.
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
set partition_pins [lmap inst $partitions {expr {"[$inst getName]/core_clk"}}]
set top_mean [mean_latency core_clk $corner]
set target [expr {$top_mean - [dict get $inside core_clk] * 1e-9}]
puts [format "partition pins: top mean %.3f ns, partition inside %.3f ns, pin target %.3f ns" \
  [expr {$top_mean * 1e9}] [dict get $inside core_clk] [expr {$target * 1e9}]]

foreach inst $partitions {
  set pin [$inst findITerm core_clk]
  set pin_name "[$inst getName]/core_clk"
  set box [$pin getBBox]
  set pin_location [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set best ""
  foreach entry [lsort -real -index 1 [tree_nets core_clk $corner]] {
    lassign $entry net latency
    if {[llength [$net getITerms]] > 8 || [clock_root $net] ne $root} continue
    lassign [net_driver_location $net] x y
    set distance [expr {hypot($x - [lindex $pin_location 0], $y - [lindex $pin_location 1]) / $dbu}]
    # About 0.3 ns a millimetre on a repeated Metal5 wire, and one buffer at the pin.
    set estimate [expr {$latency + ($distance * 0.3e-3 + 0.15) * 1e-9}]
    if {$best eq "" || abs($estimate - $target) < abs($best_estimate - $target)} {
      set best $net
      set best_estimate $estimate
    }
  }
  set name [$inst getName]_clk
  set far_end [repeated_wire $name $best [net_driver_location $best] $pin_location $partition_repeater_spacing]
  set buffer [place_cell sg13g2_buf_16 ${name}_driver $pin_location]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $far_end
  [$buffer findITerm X] connect $net
  move_pins [list $pin] $net
  estimate_parasitics -placement
  puts [format "%s: tap %s, estimate %.3f ns, reached %.3f ns" $pin_name [$best getName] \
    [expr {$best_estimate * 1e9}] [expr {[latency_of $pin_name core_clk $corner] * 1e9}]]
}

# SRAM CLOCKS
source flow/sram_leaves.tcl

# LINK PORTS
# The link nets run straight from the partition pins to the ports. They are held from repair,
# which would judge the forwarded clocks by mixed corners.
foreach port [get_ports {tx_clk* tx_data*}] {
  [[$block findBTerm [get_name $port]] getNet] setDoNotTouch 1
}
