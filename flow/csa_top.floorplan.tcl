# OUTLINE
# The partition column, switch strip and two bank columns fix most of the width. The east strip
# takes what remains of the area at the starting utilization.
set partitions [instances_of csa_port]
set banks [instances_of RM_IHPSG13_1P_1024x64_c2_bm_bist]
set descq [lindex [instances_of RM_IHPSG13_1P_1024x32_c2_bm_bist] 0]
set partition_width [expr {[[[lindex $partitions 0] getMaster] getWidth] / double($dbu)}]
set partition_height [expr {[[[lindex $partitions 0] getMaster] getHeight] / double($dbu)}]
set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]

set core_area [expr {($cell_area + $macro_area) / $utilization}]
set stack_height [expr {[llength $partitions] * $partition_height + ([llength $partitions] - 1) * $partition_channel}]
set core_height [expr {max($stack_height, sqrt($core_area * $height_to_width))}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set fixed_width [expr {$port_strip + $partition_width + $switch_strip + 2 * $bank_width + $bank_column_spacing + $descq_spacing}]
set core_width [expr {max($core_area / $core_height, $fixed_width + $east_strip_min)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set margin_x [expr {ceil($die_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($die_margin / $row_height) * $row_height}]
set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$margin_x + $core_width}]
set core_ury [expr {$margin_y + $core_height}]
outline "0 0 [expr {$core_urx + $margin_x}] [expr {$core_ury + $margin_y}]" "$core_llx $core_lly $core_urx $core_ury"
puts [format "core %.2f x %.2f um, utilization %.1f%%, east strip %.0f um" $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {$core_width - $fixed_width}]]

# PARTITIONS
# Behind the port strip on the west edge, port 0 to the north, with narrow channels between them.
set partition_x [snap [expr {$core_llx + $port_strip}] $site_width]
set y $core_ury
foreach partition $partitions {
  set y [expr {$y - $partition_height}]
  place_macro -macro_name [$partition getName] -location "$partition_x $y" -orientation R0 -exact
  set y [expr {$y - $partition_channel}]
}

# STAGING BANKS
# Two columns of four east of the switch strip. Each pair faces its pins into one shared channel
# (R0 above MX), which the switch reaches from the west.
set column_x [list [expr {$partition_x + $partition_width + $switch_strip}] \
  [expr {$partition_x + $partition_width + $switch_strip + $bank_width + $bank_column_spacing}]]
set block_height [expr {4 * $bank_height + 2 * $bank_pin_channel + $bank_pair_spacing}]
set block_top [expr {$core_lly + [snap [expr {($core_height + $block_height) / 2}] $row_height]}]
set row_y [list [expr {$block_top - $bank_height}] \
  [expr {$block_top - 2 * $bank_height - $bank_pin_channel}] \
  [expr {$block_top - 3 * $bank_height - $bank_pin_channel - $bank_pair_spacing}] \
  [expr {$block_top - 4 * $bank_height - 2 * $bank_pin_channel - $bank_pair_spacing}]]
foreach bank $banks index {0 1 2 3 4 5 6 7} {
  set x [lindex $column_x [expr {$index / 4}]]
  set y [lindex $row_y [expr {$index % 4}]]
  set orientation [expr {$index % 2 ? "MX" : "R0"}]
  place_macro -macro_name [$bank getName] -location "[snap $x $site_width] [snap $y 0.01]" -orientation $orientation -exact
}

# BANK GAPS
# The gap between the pairs is closed at both sides by SRAMs, which block Metal1 to Metal4. Bank
# logic placed there reached its pins only round the banks, at four to six times the net's half
# perimeter, so the rows under each column are cut out of it. The column gap loses its rows over
# the block's whole height as well. It is the only north-south way through the block, and on the
# fourth pass the cells placed in it left too few vertical tracks beside the lower pair: an enable
# from there to its clock gate in the pin channel was routed 3.5 mm round the east column, for a
# half perimeter of 775 um. Placement blockages would serve as well, but the global placer then
# counts them into the hclk fence as fixed cells and stops (GPL-0301).
proc cut_rows_in {llx lly urx ury} {
  set llx [expr {round($llx * $::dbu)}]
  set lly [expr {round($lly * $::dbu)}]
  set urx [expr {round($urx * $::dbu)}]
  set ury [expr {round($ury * $::dbu)}]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $lly || [$box yMax] > $ury || [$box xMax] <= $llx || [$box xMin] >= $urx} continue
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set site_width [$site getWidth]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set west [expr {($llx - $x0) / $site_width}]
    if {$west > 0} {
      odb::dbRow_create $::block ${name}_w $site $x0 $y $orient HORIZONTAL $west $site_width
    }
    set east_x [expr {$x0 + (($urx - $x0 + $site_width - 1) / $site_width) * $site_width}]
    set east [expr {($x1 - $east_x) / $site_width}]
    if {$east > 0} {
      odb::dbRow_create $::block ${name}_e $site $east_x $y $orient HORIZONTAL $east $site_width
    }
  }
}
set pair_gap_lly [expr {[lindex $row_y 2] + $bank_height}]
set pair_gap_ury [lindex $row_y 1]
foreach x $column_x {
  cut_rows_in $x $pair_gap_lly [expr {$x + $bank_width}] $pair_gap_ury
}
cut_rows_in [expr {[lindex $column_x 0] + $bank_width}] [lindex $row_y 3] [lindex $column_x 1] $block_top

# DESCRIPTOR QUEUE
# At the south end of the east strip, pins facing north to the replay logic. At mid-height it stood
# in the way between the switch and the hclk logic, and global routing overflowed around it.
set east_x [expr {[lindex $column_x 1] + $bank_width + $descq_spacing}]
place_macro -macro_name [$descq getName] -location "[snap $east_x $site_width] [snap [expr {$core_lly + $descq_margin}] 0.01]" -orientation MX -exact

# HCLK FENCE
# The hclk registers and their logic stay on the east strip beside their pins, east of the
# descriptor queue. The legalizer keeps every other cell out of a region, so the queue's own
# logic must lie outside it.
set hclk_registers [get_cells [all_registers -clock hclk -cells]]
set hclk_logic [get_fanin -flat -to [get_pins -of_objects $hclk_registers -filter "direction == input"] -only_cells]
set hclk_cells {}
foreach cell [concat $hclk_registers [get_cells $hclk_logic]] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL"} continue
  if {[[$inst getMaster] isBlock]} continue
  if {[[$inst getMaster] isSequential] && [lsearch -exact $hclk_registers $cell] < 0} continue
  lappend hclk_cells $inst
}
set hclk_x [snap [expr {$east_x + [[$descq getMaster] getWidth] / double($dbu) + 2 * $macro_halo}] $site_width]
fence hclk_fence INCLUSIVE [lsort -unique $hclk_cells] [list $hclk_x $core_lly $core_urx $core_ury]

# LINK PINS
# Each top link pin is placed exactly in front of the partition pin that it feeds. A pin is at
# least 0.8 um long, above the Metal3 minimum area of 0.144 um2, which six pins of twice the
# partition pin's height (0.4 um) missed in top run 4's DRC.
foreach partition $partitions {
  set origin [$partition getLocation]
  foreach pin [$partition getITerms] {
    set name [[$pin getMTerm] getName]
    if {![string match {[rt]x_*} $name]} continue
    set net [$pin getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} continue
    set box [lindex [[lindex [[$pin getMTerm] getMPins] 0] getGeometry] 0]
    set y [expr {([lindex $origin 1] + ([$box yMin] + [$box yMax]) / 2) / double($dbu)}]
    set height [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
    place_pin -pin_name [[lindex [$net getBTerms] 0] getName] -layer [[$box getTechLayer] getName] \
      -location "0 $y" -pin_size "[expr {max(2 * $height, 0.8)}] $height" -force_to_die_boundary
  }
}

# OTHER PINS
set east_pins {}
set south_pins {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[string match {[rt]x_*} $name] || [$port getSigType] in {POWER GROUND}} continue
  if {[string match {hclk} $name] || [string match {hresetn} $name] || [regexp {^(rpl|sts|ahb)_} $name]} {
    lappend east_pins $name
  } else {
    lappend south_pins $name
  }
}
set_io_pin_constraint -pin_names $east_pins -region right:*
set_io_pin_constraint -pin_names $south_pins -region bottom:*

# WIRE ESTIMATES
# The fitted wire values go into the database's technology here, so that the placement stage's
# buffering reads them too. On the fifth pass it read the LEF's, about half the capacitance of a
# long net, and left single-strength buffers driving 0.3 to 1.3 pF.
source flow/csa_top.rc.tcl
