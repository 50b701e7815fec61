# CLOCK BALANCE
# The tree builder balances the registers behind a clock gate against the gate's own clock pin, not
# against the free registers, so each gated group sits a gate and a subtree after them. On the
# seventh pass's routed database, on the flow's extraction at the slow corner, the top's 6,230
# registers spread from 1.881 to 3.821 ns (mean 2.819 ns): the 1,382 free ones at a mean of
# 2.269 ns, the replay engine's second-level groups up to 3.744 ns. Top run 6 failed setup by
# 1.258 ns from such a register to a bank SRAM clocked near the mean, and the ports' skew by 0.784 ns
# at an early free register. This part of the ECO, ahead of its repair on the extraction:
# - moves each gate of the free tree whose latest group lies after the mean to an earlier net of
#   that tree, reached by a buffered wire;
# - cuts a register leaf that spans more than leaf_reach um at the widest gaps between its sinks
#   (the tree stage cuts by count, which left a leaf across 800 um in top run 6);
# - gives the early registers of a leaf shared with gates, buffers or macros a buffer of their own;
# - pads each highest branch below which there are only registers up to the mean with single
#   buffers, which brings up the free registers and the gates' early groups.
# Every measure is taken on the ECO's extraction of the routed database. The new cells' nets have no
# extraction yet and count their pins only, which reads a moved gate's long tap early by about
# 20 ps each 400 um. Placement estimates are not used here: once estimate_parasitics had run, the
# resizer refused the ECO's later repairs (EST-0104, inconsistent parasitics state). A second pass
# of moves and pads, tried on the seventh pass's database, left the spread as it was (registers
# from 2.562 to 3.391 ns against 2.533 to 3.383 ns) for 300 more padded branches.
source flow/clock_branches.tcl
source flow/csa_top.clock_procs.tcl
set balance_corner slow
set balance_tolerance 0.08e-9
set leaf_reach 600.0
set tap_delay_per_um 0.35e-12
set tap_repeater_spacing 400.0
set pad_delay_guess 0.08e-9
set tap_buffer_delay 0.1e-9
set tap_pad_distance 200.0
set root_net [[$block findBTerm core_clk] getNet]

# MOVES
# The target is the mean of all the top's registers, which the partitions' clock pins were set
# against in the tree stage.
report_spread "extraction"
set latencies [register_latencies]
set target [mean_of $latencies]
set moves [late_gates $latencies $target]
set pad_step 0.0
set moved [move_gates $moves]

# LONG LEAVES
set cut [cut_long_leaves $leaf_reach]
# MIXED LEAVES
# Registers that share a net with clock gates, buffers or macros cannot be padded apart from them:
# those of the replay engine's own gate, which share its leaves with the second-level gates, came
# out 0.8 ns early on placement estimates. Where such a net's registers are early, they move to a buffer
# of their own on it, which the padding below then reaches.
set latencies [register_latencies]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
  set registers {}
  set others 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[dict exists $latencies $iterm]} {
      lappend registers $iterm
    } else {
      incr others
    }
  }
  if {![llength $registers] || !$others} continue
  set mean [expr {[tcl::mathop::+ {*}[lmap iterm $registers {dict get $latencies $iterm}]] / [llength $registers]}]
  if {$target - $mean <= $balance_tolerance} continue
  set buffer [place_cell sg13g2_buf_8 [$net getName]_registers [centroid $registers]]
  set part [odb::dbNet_create $block [$net getName]_registers]
  $part setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $part
  move_pins $registers $part
  incr split
}
balance_log "$split mixed leaves gave their early registers a buffer of their own"

set padded [pad_branches $target]
report_spread "balanced"

balance_log "$moved gate moves, $cut leaves cut, $split mixed leaves split, $padded pads"
