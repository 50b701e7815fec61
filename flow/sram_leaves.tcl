# Each SRAM's clock pin moves to a buffer of its own beside the leaf that clocks most of its read
# flops, so that the read path starts and ends at the same depth of the tree.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  set clock_pin [$inst findITerm A_CLK]
  set readers [get_fanout -flat -from [get_pins [$inst getName]/A_DOUT*] -endpoints_only -only_cells]
  set counts {}
  foreach cell $readers {
    set pin [[sta::sta_to_db_inst $cell] findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    dict incr counts [$pin getNet]
  }
  set leaf ""
  dict for {net count} $counts {
    if {[clock_root $net] ne [clock_root [$clock_pin getNet]]} continue
    if {$leaf eq "" || $count > [dict get $counts $leaf]} {
      set leaf $net
    }
  }
  if {$leaf eq ""} {
    puts "[$inst getName]: read flops behind another clock gate, clock left on the tree"
    continue
  }
  set leaf_driver [lindex [lmap pin [$leaf getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
  set parent [[[$leaf_driver getInst] findITerm A] getNet]
  if {[llength [$parent getITerms]] > 8} {
    puts "[$inst getName]: the read flops' leaf hangs on a full net, clock left on the tree"
    continue
  }
  set net [odb::dbNet_create $block [$inst getName]_clk]
  $net setSigType CLOCK
  set buffer [place_cell [[[$leaf_driver getInst] getMaster] getName] [$inst getName]_clk_leaf [inst_center [$leaf_driver getInst]]]
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $net
  move_pins [list $clock_pin] $net
  puts "[$inst getName]: clock beside [$leaf getName], [dict get $counts $leaf] of [llength $readers] read flops"
}
