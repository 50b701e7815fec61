# REPAIR ON THE ROUTED DATABASE
# The ECO's session (flow/eco.tcl with flow/csa_top.eco.tcl) repairs on its new global route and
# then routes in detail, which lengthened some of the repaired nets again: top run 6 found 15 slew
# and 32 capacitance misses on them (fanout22746/X at 585 fF against 300 fF), and its worst setup
# path, -1.258 ns into u_stage.u_bank0.u_sram.wdata[28], lost 1.27 ns in _37662_ (sg13g2_a221oi_1
# into 76 fF at 1.54 ns of slew) and 1.74 ns in fanout22598 (sg13g2_buf_4 into 254 fF). The
# ECO's own log read -0.940 ns of setup at its last global route. This session extracts the routed
# database, repairs slew, capacitance, setup and hold on the extraction, routes the changed nets
# by incremental global and detailed route, and gives the gate pins that then break the antenna
# rule a diode each, in up to routed_antenna_rounds rounds. It runs in a session of its own because
# the ECO's session has estimated global-route parasitics, after which the resizer refused repairs
# on read parasitics (EST-0104, runs/csa_top.route.rst, Eighth pass).
source flow/$::env(LEVEL).cfg.tcl
source flow/kit.tcl
source flow/incremental_route.tcl

# PASSES
# The session runs routed_passes times, each on the database that the one before wrote, as
# ROUTED_PASS 1, 2 and so on. The first pass makes the clock, link and reset changes and the
# repair; the later ones repair again on a fresh extraction, since each pass's route takes some
# nets that it did not change onto longer routes: after the first pass on top run 10's ECO
# database, _14589_ (from _20296_, sg13g2_nand2_2) went from 0.243 to 0.661 pF and its path to
# -2.122 ns on the final stage's extraction.
set pass $::env(ROUTED_PASS)
set input [expr {$pass == 1 ? "$build/eco_first.odb" : "$build/eco_pass[expr {$pass - 1}].odb"}]

# EXTRACTED PARASITICS
# Extraction rewrites the router's wires in its database, which detailed routing then refuses
# (DRT-1010), so it runs in a session of its own on the input database as written.
set ::env(EXTRACT_DB) $input
set ::env(EXTRACT_PREFIX) $build/eco_routed$pass
exec openroad -threads 4 -exit -no_init flow/extract.tcl -log $build/logs/eco_routed${pass}_extract.log >@ stdout 2>@ stderr

read_db $input
set block [ord::get_db_block]
set dbu [$block getDefUnits]
source flow/csa_top.legalize.tcl
source flow/csa_top.rc.tcl
source flow/csa_top.changes.tcl
source flow/clock_branches.tcl
source flow/csa_top.clock_procs.tcl
set ::clock_tree_built 1
source flow/repair_sdc.tcl
read_sdc $repair_sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner $corners {
  read_spef -corner $corner $build/eco_routed${pass}_$corner.spef
}
file mkdir $build/reports
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -violators -digits 3 > $build/reports/eco_routed${pass}_electrical_before.rpt

# ANTENNA PINS OF THE INPUT DATABASE
# Read while every net still has its wires. The ECO's own diode round leaves some (19 nets in
# top run 9's build), and each pass's route some more; each such gate pin gets a diode here,
# which the pass's single route below takes with its own changes. A diode round after that route
# was left out (see the ECO section of the settings).
check_antennas -report_file $build/reports/eco_routed${pass}_antenna_before.rpt
set antenna_pins {}
set report [open $build/reports/eco_routed${pass}_antenna_before.rpt]
foreach line [split [read $report] "\n"] {
  if {[regexp {^  Pin: +(\S+) } $line -> pin_name]} {
    lappend antenna_pins $pin_name
  }
}
close $report

set_route_capacity
global_route -start_incremental
set locations [cell_locations]
set before [cell_masters]

set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach pin_name [lsort -unique $antenna_pins] {
  set gate [$block findInst [file dirname $pin_name]]
  if {$gate eq "NULL"} {
    error "eco routed: gate of $pin_name not found"
  }
  set iterm [$gate findITerm [file tail $pin_name]]
  set box [$iterm getBBox]
  set name eco_routed_diode_$diodes
  while {[$block findInst $name] ne "NULL"} {
    incr diodes
    set name eco_routed_diode_$diodes
  }
  set diode [odb::dbInst_create $block $diode_master $name]
  $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $diode setPlacementStatus PLACED
  set net [$iterm getNet]
  set held_net [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $held_net
  incr diodes
}
puts "eco routed: pass $pass, [llength [lsort -unique $antenna_pins]] antenna diodes on the input database"

# CLOCK PIN SLEW
# Top run 14 failed the clock slew at typical on 19 clock pins (457.6 ps against 150 ps at
# slot_flag_back[1]), registers and clock gates that the tree left on its trunk nets up to
# 1,446 um from their buffer, and a gated leaf whose seven registers sat 750 um from theirs. From
# routed_clock_pin_pass on, each such pin moves behind a buffer at its group's centroid
# (flow/csa_top.changes.tcl). The tenth pass's try, a buffer beside each register whose trunk net
# was then routed afresh, moved the branches below that net; here the trunk keeps its wire and the
# detailed route mends it at the changed pin. The later passes repair the timing that the moved
# clocks change.
set ::kept_wires {}
if {$pass >= $routed_clock_pin_pass} {
  puts "eco routed: [buffer_clock_pins $routed_clock_slew_limit $routed_clock_pin_reach $routed_clock_pin_keep_wires] clock pin buffers"
}

# RECEIVE CHAIN OUTPUTS
# In shift a receive chain's scan output counts from its receive clock's mean arrival. In the flat
# netlist that is the mean of the partition's receive flops, later than the chain's last flop, and
# on top run 14's layout scan_out[38] and scan_out[39] missed hold there by 0.109 ns at fast (flat
# timing), where the top's own sign-off, which reads the partition's views, kept 1.27 ns. In
# routed_output_delay_pass, each of the eight receive chains' outputs passes two delay cells
# beside its port (about 0.47 ns at fast, as at the core reset input); their func setup kept
# 3.44 ns at slow in top run 14.
if {$pass == $routed_output_delay_pass} {
  puts "eco routed: [delay_output_ports $routed_delayed_outputs sg13g2_dlygate4sd3_1 2] delay cells at the receive chains' scan outputs"
}

# The clock, link and reset changes are the first pass's.
if {$pass == 1} {

  # CLOCK FIXES
  # Top run 6 failed the clock checks in two places that the tree stage left:
  # - clock slew at typical, 724 ps against 150 ps at u_stage.done_blocks[8] CLK, on a register leaf
  #   that the tree stage had cut by count in x order, leaving one register 800 um from the rest.
  #   Each register leaf that spans more than routed_leaf_reach um is cut at its widest gaps;
  # - port skew at slow, 0.784 ns against 0.5 ns: of the 26 registers on the top's port paths, 10
  #   sat up to 0.8 ns before the registers' mean (free registers, such as
  #   u_stage.u_queues.sram_wdata[10] at 2.121 ns against 2.915 ns on this extraction) and 2 up to
  #   0.65 ns after it (u_stage.u_replay.list_blocks[4][0] at 3.566 ns, behind the replay engine's
  #   two levels of clock gates). An early port register gets single buffers ahead of its clock pin,
  #   up to routed_port_skew_pad before the mean. The late ones are left: moving their gates up
  #   their branch onto an existing net, tried on the seventh pass's ECO database, read well on the
  #   extraction, where the new connection has no wire yet, and put the replay engine's gated
  #   registers at 5.4 ns once routed (setup -3.669 ns), since the gate's long new wire hung on a
  #   clock gate's output. Such a move needs a buffered tap of its own.
  set balance_corner slow
  set balance_tolerance 0.08e-9
  set pad_step 0.0
  set root_net [[$block findBTerm core_clk] getNet]
  report_spread "extraction"
  set cut [cut_long_leaves $routed_leaf_reach]
  set latencies [register_latencies]
  set mean [mean_of $latencies]
  set ports [port_registers $latencies]
  balance_log "[llength $ports] port registers, mean [ns $mean] ns"
  foreach iterm $ports {
    set name "[[$iterm getInst] getName]/CLK"
    set latency [iterm_latency $iterm]
    if {$latency - $mean > $routed_port_skew_aim} {
      balance_log [format "%s: %s ns, late, left" $name [ns $latency]]
      continue
    }
    if {$mean - $latency <= $routed_port_skew_aim} continue
    set prefix [string map {\\ {} . _ [ _ ] _ $ _} [[$iterm getInst] getName]]
    if {$pad_step == 0.0} {
      insert_pads $iterm 1 $prefix
      set pad_step [expr {[iterm_latency $iterm] - $latency}]
      balance_log "one pad adds [ns $pad_step] ns"
      set latency [expr {$latency + $pad_step}]
    }
    set count [expr {int(round(($mean - $routed_port_skew_pad - $latency) / $pad_step))}]
    if {$count > 0} {
      insert_pads $iterm $count $prefix
    }
    balance_log [format "%s: %s ns, from %s ns" $name [ns [iterm_latency $iterm]] [ns [dict get $latencies $iterm]]]
  }
  report_spread "fixed"

  # PARTITION CLOCK PINS ON THE EXTRACTION
  # The tree stage set the partitions' clock pins and the top tree's root delay on placement
  # estimates, so that the top's registers would sit top_tree_lead ns ahead of the partitions' mean
  # flop arrival; there the pins reached 2.16 to 2.23 ns and the top's mean 3.16 ns at slow. On
  # sign-off's extraction of top run 10 the pins came out at 1.82 to 1.99 ns and the top's mean at
  # 3.31 ns, so the partitions' flops sat 0.13 ns behind the top's mean at slow and 0.25 ns ahead
  # of it at fast, and the shift mode's TX output hold, which counts from the top's mean, failed by
  # 0.173 ns at fast. Here the delay cells ahead of the top tree's root come out, which brings every
  # top register earlier and keeps the flat insertion down, and each partition pin takes buffers
  # ahead of its driver, as many as bring it nearest the top's new mean less the partitions'
  # inside latency and the lead (the first one measures the step). The nets that change are
  # routed again.
  set inside {}
  set latency_list [open $block_latency_file]
  foreach line [split [read $latency_list] "\n"] {
    if {[string match "#*" $line] || [llength $line] < 3} continue
    dict set inside [lindex $line 0] [lindex $line 1]
  }
  close $latency_list
  set tree_input [[$block findInst core_clk_tree_driver] findITerm A]
  set removed 0
  while 1 {
    set net [$tree_input getNet]
    set delay [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    if {$delay eq "" || ![string match core_clk_tree_delay* [$delay getName]]} break
    set source [[$delay findITerm A] getNet]
    $tree_input disconnect
    $delay setDoNotTouch 0
    $net setDoNotTouch 0
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $net
    $tree_input connect $source
    incr removed
  }
  if {[[$tree_input getNet] getWire] ne "NULL"} {
    odb::dbWire_destroy [[$tree_input getNet] getWire]
  }
  set top_mean [mean_of [register_latencies]]
  set pin_target [expr {$top_mean - ([dict get $inside core_clk] - $top_tree_lead) * 1e-9}]
  balance_log "$removed root delay cells removed, top mean [ns $top_mean] ns, partition pin target [ns $pin_target] ns"
  set pin_step 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $block_masters} continue
    set pin_name "[$inst getName]/core_clk"
    set input [[$block findInst [$inst getName]_clk_driver] findITerm A]
    set prefix [$inst getName]_clk_routed
    set latency [latency_of $pin_name core_clk $balance_corner]
    set from $latency
    if {$pin_step == 0.0 && $pin_target - $latency > 0.0} {
      insert_pads $input 1 $prefix
      set pin_step [expr {[latency_of $pin_name core_clk $balance_corner] - $latency}]
      balance_log "one pad at a partition pin adds [ns $pin_step] ns"
      set latency [expr {$latency + $pin_step}]
    }
    if {$pin_step > 0.0} {
      set count [expr {int(round(($pin_target - $latency) / $pin_step))}]
      if {$count > 0} {
        insert_pads $input $count $prefix
      }
    }
    balance_log [format "%s: %s ns, from %s ns" $pin_name [ns [latency_of $pin_name core_clk $balance_corner]] [ns $from]]
  }
  report_spread "partition pins"

  # TRANSMIT DATA DRIVERS
  # On top run 6's layout, with sign-off's parasitics and one corner a session, the transmit
  # data held at the slow corner by -0.032 ns (36 of 80 bits) while setup kept 0.104 ns; at
  # typical and fast, setup kept 0.078 and 0.065 ns and hold 0.19 and 0.32 ns. The data's last
  # link buffer, which drives the port, steps down from sg13g2_buf_4 to sg13g2_buf_1, and the data
  # leave later than their forwarded clock: on the same layout hold came to +0.009 ns at slow, and
  # setup to 0.070, 0.056 and 0.054 ns at slow, typical and fast. A weaker first buffer, or a
  # stronger one ahead of the weak driver, read worse at one end of the window or the other. The
  # link chains are built in the tree stage and held from repair; the change is made here so that
  # it reaches the routed database, whose link nets are routed again below.
  set swapped 0
  foreach inst [$block getInsts] {
    if {![string match tx_data*_link1 [$inst getName]]} continue
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
    $inst setDoNotTouch 1
    incr swapped
  }
  puts "eco routed: $swapped transmit data drivers set to sg13g2_buf_1"

}

# REPAIR
# By sizing, which keeps every net's route. On the extraction a new net has no wire, so
# repair_design's buffers came out single-strength: on the seventh pass's ECO database its 80
# buffers included fanout23045 (sg13g2_buf_1), 2.08 ns on the worst setup path once routed. The
# single-strength drivers are held to routed_capacitance_limit, as in the partition, whose
# sign-off read a long net 1.7 times over the flow's extraction. Gate cloning is left out for the
# same reason as buffering: on the rebuild on the fixed partition one clone placed 1.2 mm away
# hung on a sg13g2_nand4_1, which then took 3.89 ns (setup -3.699 ns at the final stage).
# An SRAM output over its capacitance limit, which sizing cannot mend, drives a buffer beside the
# pin instead: top run 9 found u_stage.u_bank5.u_sram.u_macro/A_DOUT[61] at 80.6 fF against 64 fF
# at slow. Partition outputs over the slew limit get a buffer beside the pin in the same way, and
# the gates that no size mends a buffer at their output (flow/csa_top.changes.tcl).
puts "eco routed: [buffer_macro_outputs sg13g2_buf_4 $routed_macro_capacitance_limit] SRAM outputs buffered"
puts "eco routed: [buffer_block_outputs sg13g2_buf_8 $routed_block_slew_limit] partition outputs buffered"
size_up_violators 4 $routed_capacitance_limit $routed_double_capacitance_limit
# On the second pass the setup repair stopped at its first move with RSZ-0074 (no tree from the
# global routes for u_stage.g_ingress[0].u_ingress.cur_block[2], a net that the first pass had
# given a hold buffer): there the resizer reads the first pass's guides, which the first pass
# itself never did (EST-0027). Later passes leave buffer removal out, and a repair that stops on
# such a net is reported and passed over; the weak-driver buffers below still follow.
set later_pass_options [expr {$pass > 1 ? {-skip_buffer_removal} : {}}]
if {[catch {repair_timing -setup -setup_margin $routed_setup_margin -repair_tns 100 -skip_buffering \
  -skip_gate_cloning {*}$later_pass_options} message]} {
  puts "eco routed: pass $pass, setup repair stopped: $message"
}
# From the fourth pass on, which was added after top run 12, pins over 90% of the slew limit are
# mended by size or by a buffer at their driver, and register pairs whose clocks part early get a
# delay cell ahead of the data pin where their hold is near the margin (flow/csa_top.changes.tcl):
# top run 12 read _20296_'s net at 628 fF against 600 fF and 3.535 ns of slew at _20297_/B1,
# which sizing could not mend (sg13g2_nand2_2 has no larger size), and hold at -0.018 ns into
# u_ret_stage.head_entry[4]. Both come ahead of the hold repair, which then sees them: after it,
# a slew buffer at _34798_ sped a hold path into u_stage.g_ingress[1].u_ingress.iu_queue[0] to
# -0.022 ns on the final stage's extraction.
if {$pass >= 4} {
  puts "eco routed: [mend_slew_margin sg13g2_buf_8 $routed_slew_limit 0.9] drivers mended for slew"
  puts "eco routed: [pad_skewed_holds sg13g2_dlygate4sd1_1 $routed_skewed_hold_margin \
    $routed_skewed_hold_spread 0.5] skewed hold pairs padded"
}
if {[catch {repair_timing -hold -hold_margin $routed_hold_margin} message]} {
  puts "eco routed: pass $pass, hold repair stopped: $message"
}
# Last, since the nets that it splits lose their extraction and every repair after it would read
# them without wires.
puts "eco routed: [buffer_weak_drivers sg13g2_buf_8 $routed_setup_margin $routed_weak_stage] weak drivers buffered"
# From the third pass on, which was added after top run 11, a load whose wire alone takes more
# than routed_weak_stage ns on such a path moves behind a buffer halfway along
# (flow/csa_top.changes.tcl): on top run 11's layout the worst paths lost 0.78 and 1.27 ns in the
# wires into fanout23369 and into u_stage.u_bank4.u_sram.wdata[43].
if {$pass >= 3} {
  puts "eco routed: [buffer_long_wires sg13g2_buf_8 $routed_setup_margin $routed_weak_stage] long wires split"
}

if {$pass == 1} {

  # RESET INPUT DELAY
  # In shift the core reset input counts from core_clk's mean register arrival with no hold margin
  # of its own, and func leaves its hold false, so no repair sees it: top run 9 missed it by
  # 0.088 ns at fast into u_core_reset.u_request_sync.stage1, whose clock comes after the mean. The
  # input passes two delay cells beside its port, about 0.47 ns at fast; func allows the reset 9 ns
  # from the port.
  set port [$block findBTerm core_rst_n]
  set port_net [$port getNet]
  set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set box [$port getBBox]
  set core [$block getCoreArea]
  set location [list [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}] \
    [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]]
  set net $port_net
  foreach index {0 1} {
    set cell [place_cell sg13g2_dlygate4sd3_1 core_rst_n_delay$index $location]
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block core_rst_n_delayed$index]
    [$cell findITerm X] connect $net
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  puts "eco routed: core_rst_n behind two delay cells, [llength $loads] loads"

}

set changed [changed_cells $before]
puts "eco routed: [dict size $changed] cells added or resized"
legalize_changed $changed

# GUIDE PIECES
# Once no more than 100 violations are left after its third iteration, the detailed router repairs
# the rest in its guide-tiles flow: one worker over each global-route guide that meets a violation,
# merged with the guides of the same direction that it overlaps. A guide runs the whole length of
# a straight global route. On the third pass of a rebuild from a clean checkout, 81 violations
# were left (62 shorts, 19 spacing misses), and their nets' guides ran up to 1,281.6 um along the
# rows, between y = 1,051 and 1,137 um. A worker over them holds a long stretch of each supply
# rail, and its rule checker's set-up (FlexGCWorker initNet_pins_polygonCorners_helper) had not
# ended after 57 minutes; a second run on the same database stopped at the same place. Each signal
# guide longer than routed_guide_piece um therefore goes into the detailed route as pieces of that
# length, which overlap by one gcell, and is put back afterwards, since the next session's global
# route reads the guides. On that database the pieces changed the routes a little (1,298, 103 and
# 77 violations after the first three iterations, against 1,300, 105 and 81), and the guide-tiles
# iteration then took 9 seconds; the route ended clean after its sixth iteration.
proc split_guides {piece_um} {
  set block [ord::get_db_block]
  set piece [expr {round($piece_um * [$block getDefUnits])}]
  set saved {}
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set guides [$net getGuides]
    set long 0
    foreach guide $guides {
      set box [$guide getBox]
      if {[$guide getViaLayer] in [list NULL [$guide getLayer]] && max([$box dx], [$box dy]) > $piece} {
        set long 1
        break
      }
    }
    if {!$long} {
      continue
    }
    set originals {}
    foreach guide $guides {
      set box [$guide getBox]
      lappend originals [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
      odb::dbGuide_destroy $guide
    }
    lappend saved $net $originals
    foreach original $originals {
      lassign $original layer via x0 y0 x1 y1 congested jumper term
      set boxes [list [list $x0 $y0 $x1 $y1]]
      if {$via in [list NULL $layer]} {
        if {$x1 - $x0 > $piece && $x1 - $x0 >= $y1 - $y0} {
          set gcell [expr {$y1 - $y0}]
          set boxes {}
          for {set x $x0} {$x < $x1 - $gcell} {incr x $piece} {
            lappend boxes [list $x $y0 [expr {min($x + $piece + $gcell, $x1)}] $y1]
          }
          incr split
        } elseif {$y1 - $y0 > $piece && $y1 - $y0 > $x1 - $x0} {
          set gcell [expr {$x1 - $x0}]
          set boxes {}
          for {set y $y0} {$y < $y1 - $gcell} {incr y $piece} {
            lappend boxes [list $x0 $y $x1 [expr {min($y + $piece + $gcell, $y1)}]]
          }
          incr split
        }
      }
      foreach box $boxes {
        set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect {*}$box] $congested]
        $guide setIsJumper $jumper
        $guide setIsConnectedToTerm $term
      }
    }
  }
  puts "eco routed: $split guides over $piece_um um on [expr {[llength $saved] / 2}] nets cut into pieces"
  return $saved
}

proc restore_guides {saved} {
  foreach {net originals} $saved {
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach original $originals {
      lassign $original layer via x0 y0 x1 y1 congested jumper term
      set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $term
    }
  }
}

# Every net of a changed or moved cell is routed again.
puts "eco routed: [unroute_changes $locations $changed] nets routed again"
end_incremental_route $build/reports/congestion_csa_top_eco_routed_1.rpt
set saved_guides [split_guides $routed_guide_piece]
detailed_route -output_drc $build/reports/eco_routed${pass}_drc.rpt -or_seed 1 -verbose 1 {*}$detailed_route_options
restore_guides $saved_guides
write_db $build/eco_routed${pass}_repaired.odb

# ANTENNA DIODES
# A diode goes beside each gate pin that check_antennas names, with every other cell held, and
# only the nets that gained one are routed again.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set index 0
for {set round 1} {$round <= $routed_antenna_rounds} {incr round} {
  check_antennas -report_file $build/reports/eco_routed_antenna_round$round.rpt
  set pins {}
  set report [open $build/reports/eco_routed_antenna_round$round.rpt]
  foreach line [split [read $report] "\n"] {
    if {[regexp {^  Pin: +(\S+) } $line -> pin_name]} {
      lappend pins $pin_name
    }
  }
  close $report
  puts "eco routed: antenna round $round, [llength $pins] gate pins"
  if {![llength $pins]} break
  global_route -start_incremental
  set locations [cell_locations]
  set diodes {}
  foreach pin_name [lsort -unique $pins] {
    set gate [$block findInst [file dirname $pin_name]]
    if {$gate eq "NULL"} {
      error "eco routed: gate of $pin_name not found"
    }
    set iterm [$gate findITerm [file tail $pin_name]]
    set box [$iterm getBBox]
    set diode [odb::dbInst_create $block $diode_master eco_routed_antenna_$index]
    $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $diode setPlacementStatus PLACED
    set net [$iterm getNet]
    set held_net [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $held_net
    dict set diodes $diode 1
    incr index
  }
  legalize_changed $diodes
  puts "eco routed: [unroute_changes $locations $diodes] nets routed again"
  end_incremental_route $build/reports/congestion_csa_top_eco_routed_2.rpt
  set saved_guides [split_guides $routed_guide_piece]
  detailed_route -output_drc $build/reports/eco_routed_drc.rpt -or_seed 1 -verbose 1 {*}$detailed_route_options
  restore_guides $saved_guides
}
check_antennas -report_file $build/reports/antenna.rpt

# REPORTS
# On the placement estimates of the new nets and the extraction of the rest; the final stage and
# sign-off extract the whole layout.
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -violators -digits 3 > $build/reports/eco_routed${pass}_electrical_after.rpt

restore_kit_rc
write_db $build/eco_pass$pass.odb
