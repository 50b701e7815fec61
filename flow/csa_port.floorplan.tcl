# OUTLINE
# The partition is twice as wide as it is high, sized for its cells and SRAMs at the starting utilization.
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {ceil(sqrt($core_area / $height_to_width) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width * $height_to_width / $row_height) * $row_height}]
set margin_x [expr {ceil($die_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($die_margin / $row_height) * $row_height}]
set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$margin_x + $core_width}]
set core_ury [expr {$margin_y + $core_height}]
set die_urx [expr {$core_urx + $margin_x}]
set die_ury [expr {$core_ury + $margin_y}]
outline "0 0 $die_urx $die_ury" "$core_llx $core_lly $core_urx $core_ury"
puts [format "core %.2f x %.2f um, utilization %.1f%%" $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# SRAMS
# Both sit R0 along the north edge with their pins facing south into the rows. The receive buffer
# takes the east end, next to the cmd_* pins, and the pair-state SRAM lies west of it.
set rxbuf [lindex [instances_of RM_IHPSG13_1P_1024x32_c2_bm_bist] 0]
set pairstate [lindex [instances_of RM_IHPSG13_1P_256x32_c2_bm_bist] 0]
set east $core_urx
foreach sram [list $rxbuf $pairstate] {
  set width [expr {[[$sram getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$sram getMaster] getHeight] / double($dbu)}]
  set x [expr {$core_llx + [snap [expr {$east - $width - $core_llx}] $site_width]}]
  set y [expr {$core_lly + [snap [expr {$core_ury - $height - $core_lly}] $row_height]}]
  place_macro -macro_name [$sram getName] -location "$x $y" -orientation R0 -exact
  set east [expr {$x - $macro_spacing}]
}
set pairstate_x [expr {[lindex [$pairstate getLocation] 0] / double($dbu)}]

# RECEIVE FENCE
# The rx_clk registers and the logic between them stay in the north-west corner at the RX pins,
# on one short balanced tree.
set rx_registers [get_cells [all_registers -clock rx_clk -cells]]
set rx_logic [get_fanin -flat -to [get_pins -of_objects $rx_registers -filter "direction == input"] -only_cells]
set rx_cells {}
foreach cell [concat $rx_registers [get_cells $rx_logic]] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL"} continue
  if {[[$inst getMaster] isBlock]} continue
  if {[[$inst getMaster] isSequential] && [lsearch -exact $rx_registers $cell] < 0} continue
  lappend rx_cells $inst
}
set rx_cells [lsort -unique $rx_cells]
set side [expr {sqrt([cell_area $rx_cells] / $rx_fence_density)}]
set rx_width [expr {min([snap $side $site_width], $pairstate_x - 2 * $macro_halo - $core_llx)}]
set rx_height [snap [expr {[cell_area $rx_cells] / $rx_fence_density / $rx_width}] $row_height]
set rx_box [list $core_llx [expr {$core_ury - $rx_height}] [expr {$core_llx + $rx_width}] $core_ury]
fence rx_fence EXCLUSIVE $rx_cells $rx_box

# TRANSMIT CLUSTER
# The divider and the TX data register sit in the south-west corner beside the TX pins, so that
# the forwarded clock and its 20 bits leave with matched arcs.
set tx_registers [get_fanin -flat -to [get_ports {tx_clk tx_data*}] -startpoints_only -only_cells]
set tx_logic [get_fanin -flat -to [get_pins -of_objects $tx_registers -filter "direction == input"] -only_cells]
set tx_cells {}
foreach cell [concat $tx_registers [get_cells $tx_logic]] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL"} continue
  if {[[$inst getMaster] isBlock]} continue
  if {[[$inst getMaster] isSequential] && [lsearch -exact $tx_registers $cell] < 0} continue
  lappend tx_cells $inst
}
set tx_cells [lsort -unique $tx_cells]
set tx_side [snap [expr {max(30.0, sqrt([cell_area $tx_cells] / $tx_fence_density))}] $row_height]
set tx_box [list $core_llx $core_lly [expr {$core_llx + $tx_side}] [expr {$core_lly + $tx_side}]]
fence tx_cluster EXCLUSIVE $tx_cells $tx_box

# PINS
# The link pins face west, RX in the north half and TX in the south half, each clock in the middle
# of its bus. Everything towards the top level faces east.
set rx_pins {}
for {set bit 0} {$bit < 20} {incr bit} {
  if {$bit == 10} {
    lappend rx_pins rx_clk
  }
  lappend rx_pins "rx_data\[$bit\]"
}
lappend rx_pins rx_rst_n
set tx_pins {}
for {set bit 0} {$bit < 20} {incr bit} {
  if {$bit == 10} {
    lappend tx_pins tx_clk
  }
  lappend tx_pins "tx_data\[$bit\]"
}
set middle [expr {$die_ury / 2}]
set_io_pin_constraint -pin_names $rx_pins -region "left:$middle-[expr {$core_ury - 10}]" -group -order
set_io_pin_constraint -pin_names $tx_pins -region "left:[expr {$core_lly + 10}]-$middle" -group -order
set east_pins {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  if {[$port getName] ni [concat $rx_pins $tx_pins]} {
    lappend east_pins [$port getName]
  }
}
# The receive buffer stands flush with the east edge and blocks Metal1 to Metal4 behind it, so the
# east pins stay below it.
set sram_bottom [expr {[[$rxbuf getBBox] yMin] / double($dbu) - $macro_halo}]
set_io_pin_constraint -pin_names $east_pins -region "right:[expr {$core_lly + 10}]-$sram_bottom"
