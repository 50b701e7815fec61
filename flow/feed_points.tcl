# Writes the top's feed points for the IR drop check: one where each chip TopMetal2 strap crosses
# each of the block's TopMetal1 supply straps. The chip's straps run east to west on the pitch
# that the integration notes give.
source flow/$::env(LEVEL).cfg.tcl
read_db $build/final.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set out [open signoff/$level.power.toml w]
puts $out "# Written by flow/feed_points.tcl from the routed database: the points where the chip's"
puts $out "# TopMetal2 straps, on a [format %.1f $chip_strap_pitch] um pitch from the die's bottom edge, cross the block's"
puts $out "# TopMetal1 supply straps."
puts $out "\[power\]"
foreach net_name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      if {[$box getDY] < [$box getDX]} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      for {set y [expr {$chip_strap_pitch / 2}]} {$y * $dbu < [$box yMax]} {set y [expr {$y + $chip_strap_pitch}]} {
        if {$y * $dbu > [$box yMin]} {
          lappend points [format {["TopMetal1", %.2f, %.2f]} $x $y]
        }
      }
    }
  }
  if {[llength $points] == 0} {
    error "no TopMetal1 strap of $net_name"
  }
  puts $out "sources.$net_name = \[\n  [join $points ",\n  "]\n\]"
  puts "$net_name: [llength $points] feed points"
}
close $out
