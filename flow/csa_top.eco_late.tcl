# LATE CLOCK BRANCHES
# The last stage on the routed database, after the routed passes (flow/csa_top.eco_routed.tcl).
# In shift every scan register is a port register, since scan_en reaches its scan multiplexer,
# and sign-off holds each within 1.2 ns of the mean core_clk arrival at slow. On top run 17's
# layout four registers missed that (u_core_regs.scratch[12] at 4.247 ns against the mean of
# 2.964 ns) and 280 more sat within 6 ps of it, all below two nets of the tree's sixth level:
# clknet_6_28_0_core_clk, whose driver stands about 450 um south of its five leaves with the
# bank block between, took 3,052 um of wire round it (0.524 pF) and reached its leaves 0.555 ns
# after its driver with 1.1 ns of slew; clknet_6_29_0_core_clk took 1,770 um and 0.262 ns.
# Below them hang the clock gates of banks 0 and 1 and of the core register block.
#
# Here every clock net on the path of a register that is later than the mean by more than its
# aim (late_clock_aim, or late_port_aim for a register on a functional port path) is read on the
# extraction, and in each group of its loads (gaps of late_clock_group_reach um) that its wire
# alone delays by more than late_clock_wire_limit, the loads with such a register below them and
# every register below them later than the mean by late_clock_floor at least move behind a
# late_clock_repeater at their centroid. The net then has one wire to the repeater in place of
# one to each of those loads. The new and changed nets are routed by incremental global and
# detailed route, with the routed passes' guide pieces; then each repeater takes pads ahead of it
# (PADS below), and the gate pins that then break the antenna rule get a diode each in up to
# late_clock_antenna_rounds rounds.
source flow/$::env(LEVEL).cfg.tcl
source flow/kit.tcl
source flow/incremental_route.tcl

set input $build/eco_pass$routed_passes.odb

# EXTRACTED PARASITICS
# In a session of its own, as in the routed passes.
set ::env(EXTRACT_DB) $input
set ::env(EXTRACT_PREFIX) $build/eco_late
exec openroad -threads 4 -exit -no_init flow/extract.tcl -log $build/logs/eco_late_extract.log >@ stdout 2>@ stderr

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
  read_spef -corner $corner $build/eco_late_$corner.spef
}
file mkdir $build/reports
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# The guide-piece procedures of the routed passes (flow/csa_top.eco_routed.tcl, GUIDE PIECES), read
# from that script so that they are written once and the passes' inputs stay as they are.
proc source_procedure {file name} {
  set script [open $file]
  set lines [split [read $script] "\n"]
  close $script
  set start [lsearch -glob $lines "proc $name \{*"]
  set end [lsearch -exact -start $start $lines "\}"]
  if {$start < 0 || $end < 0} {
    error "eco late: procedure $name not found in $file"
  }
  uplevel #0 [join [lrange $lines $start $end] "\n"]
}
foreach name {split_guides restore_guides} {
  source_procedure flow/csa_top.eco_routed.tcl $name
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The registers' clock pins below the given load pins, through buffers, inverters and clock gates.
proc registers_below {iterms latencies} {
  set found {}
  foreach iterm $iterms {
    if {[dict exists $latencies $iterm]} {
      lappend found $iterm
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master] && ![string match sg13g2_*lgcp_* $master]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set loads [lmap load [[$output getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
        lappend found {*}[registers_below $loads $latencies]
      }
    }
  }
  return $found
}

# The worst setup slack into the given registers, at slow.
proc group_setup {clock_pins} {
  set cells [lmap iterm $clock_pins {get_cells [[$iterm getInst] getName]}]
  set worst 1.0
  foreach path [find_timing_paths -to $cells -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack] * 1e-9)}]
  }
  return $worst
}

proc pin_latency {iterm} {
  latency_of "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" core_clk $::balance_corner
}

# The clock pins of the registers on functional port paths: the ends of paths from data inputs,
# and the starts of paths to outputs, with scan_en, test_mode and the reset pins left out. In
# core_clk these are the scan chains' first and last registers, since the scan data pins keep
# their budgets in func. Sign-off holds them within 0.5 ns of the mean core_clk arrival there,
# where top run 19 read u_stage.u_replay.walk_index[3], first of chain 20, 0.591 ns after it.
proc port_register_pins {latencies} {
  set by_inst {}
  dict for {iterm latency} $latencies {
    dict set by_inst [$iterm getInst] $iterm
  }
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    set name [get_name $port]
    if {$name in {scan_en test_mode core_rst_n hresetn} || [string match rx_rst_n* $name]} continue
    lappend inputs $port
  }
  set found {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {[get_property $pin is_port]} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[dict exists $by_inst $inst]} {
      dict set found [dict get $by_inst $inst] 1
    }
  }
  return [dict keys $found]
}

# LATE REGISTERS
# Every register later than the mean by late_clock_aim is a target, and a register on a
# functional port path already when later by late_port_aim. Each target keeps the tighter aim.
set balance_corner slow
set latencies [register_latencies]
set mean [mean_of $latencies]
report_spread "before"
set targets {}
dict for {iterm latency} $latencies {
  if {$latency - $mean > $late_clock_aim} {
    dict set targets $iterm $late_clock_aim
  }
}
set port_pins [port_register_pins $latencies]
set port_late 0
foreach iterm $port_pins {
  if {[dict get $latencies $iterm] - $mean > $late_port_aim} {
    dict set targets $iterm $late_port_aim
    incr port_late
  }
}
balance_log "[llength $port_pins] registers on functional port paths, $port_late later than the mean by more than [ns $late_port_aim] ns"
set late_nets {}
set late 0
dict for {iterm aim} $targets {
  incr late
  set net [$iterm getNet]
  while {$net ne "NULL" && ![dict exists $late_nets $net]} {
    dict set late_nets $net 1
    set driver [clock_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} break
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
}
balance_log "$late registers later than their aims after the mean of [ns $mean] ns, [dict size $late_nets] clock nets on their paths"

# REPEATERS
# Every group is measured before any net changes.
set moves {}
foreach net [dict keys $late_nets] {
  set driver [clock_driver $net]
  if {$driver eq "" || [llength [$net getBTerms]]} continue
  set start [pin_latency $driver]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  foreach group [gap_groups $loads $late_clock_group_reach] {
    set wire 0.0
    foreach iterm $group {
      set wire [expr {max($wire, [pin_latency $iterm] - $start)}]
    }
    if {$wire <= $late_clock_wire_limit} continue
    # The loads that move are those with a target below them and no register below them earlier
    # than the mean by late_clock_floor; the others keep the net's wire. On top run 19's layout
    # clknet_4_7_0_core_clk had its late registers beside others from 2.8 ns, which had kept
    # the whole group from moving.
    set movable {}
    set aim ""
    foreach iterm $group {
      set below [registers_below [list $iterm] $latencies]
      if {![llength $below]} continue
      set earliest [tcl::mathfunc::min {*}[lmap pin $below {dict get $latencies $pin}]]
      set aims [lmap pin $below {expr {[dict exists $targets $pin] ? [dict get $targets $pin] : [continue]}}]
      if {![llength $aims] || $earliest - $mean < $late_clock_floor} continue
      lappend movable $iterm
      if {$aim ne ""} {
        lappend aims $aim
      }
      set aim [tcl::mathfunc::min {*}$aims]
    }
    set below [registers_below $group $latencies]
    if {![llength $movable]} {
      set earliest [tcl::mathfunc::min {*}[lmap iterm $below {dict get $latencies $iterm}]]
      balance_log [format "%s: %d loads, wire %s ns, left: %d registers below from %s ns" [$net getName] \
        [llength $group] [ns $wire] [llength $below] [ns $earliest]]
      continue
    }
    if {[llength $movable] < [llength $group]} {
      balance_log [format "%s: %d of %d loads move, wire %s ns" [$net getName] [llength $movable] [llength $group] [ns $wire]]
    }
    lappend moves $net $movable $wire [group_setup [registers_below $movable $latencies]] $aim
  }
}

set_route_capacity
global_route -start_incremental
set locations [cell_locations]
set before [cell_masters]
set ::kept_wires {}
set placed {}
set repeaters 0
foreach {net group wire setup aim} $moves {
  set name [$net getName]_late_repeater$repeaters
  set repeater [place_cell $late_clock_repeater $name [centroid $group]]
  set part [odb::dbNet_create $block [$net getName]_late$repeaters]
  $part setSigType CLOCK
  [$repeater findITerm A] connect $net
  [$repeater findITerm X] connect $part
  move_pins $group $part
  set below [registers_below [list [$repeater findITerm A]] $latencies]
  set latest [tcl::mathfunc::max {*}[lmap iterm $below {dict get $latencies $iterm}]]
  lappend placed $repeater $below $setup $aim
  balance_log [format "%s: %d loads behind %s, wire %s ns, %d registers below up to %s ns, setup %s ns" \
    [$net getName] [llength $group] $name [ns $wire] [llength $below] [ns [expr {$latest - $mean}]] [ns $setup]]
  incr repeaters
}
balance_log "$repeaters repeaters"

# SIZES
# A clock buffer on a target's path takes the next size up, to sg13g2_buf_16 at most, where every
# register below it is later than the mean by late_clock_floor and the worst setup slack into them
# is more than late_clock_setup_give, walking up from the target until a buffer fails that or a
# clock gate or the root is reached. On top run 19's layout the four shift registers that missed
# sign-off's port skew (core_rdata[11] at 4.134 ns against the mean of 2.809 ns) sat behind two
# sg13g2_buf_8 that reach them from their clock gate's tree, 0.516 ns between them, with
# registers from 2.8 ns under the net above.
set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set sized 0
set seen {}
dict for {iterm aim} $targets {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [clock_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set index [lsearch -exact $sizes $master]
    if {$index < 0 || [dict exists $seen $inst]} break
    dict set seen $inst 1
    set below [registers_below [list [$inst findITerm A]] $latencies]
    if {![llength $below]} break
    set earliest [tcl::mathfunc::min {*}[lmap pin $below {dict get $latencies $pin}]]
    if {$earliest - $mean < $late_clock_floor || [group_setup $below] < $late_clock_setup_give} break
    if {$index < [llength $sizes] - 1} {
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
      $inst setDoNotTouch $held
      balance_log [format "%s: %s to %s, %d registers below from %s ns" [$inst getName] $master \
        [lindex $sizes [expr {$index + 1}]] [llength $below] [ns [expr {$earliest - $mean}]]]
      incr sized
    }
    set net [[$inst findITerm A] getNet]
  }
}
balance_log "$sized clock buffers sized up"

# LOADS OF CELLS WITH NO LARGER SIZE
# The routed passes size the drivers over their capacitance limits, and pass over those with no
# larger size. Top run 20 read hold21151 (sg13g2_dlygate4sd3_1), a hold delay cell that drives a
# 1.2 mm scan wire to u_stage.bank_rdata[398]'s scan input, at 308.2 fF against Liberty's 300 fF
# in both modes, where this extraction reads 305 fF. Every such single-strength driver over
# routed_capacitance_limit, and double-strength one over routed_double_capacitance_limit, drives a
# buffer of late_load_buffer beside its output, which takes the whole net.
set load_drivers {}
foreach limit [list $routed_capacitance_limit $routed_double_capacitance_limit] strength {1 2} {
  set_max_capacitance $limit [current_design]
  with_output_to_variable report {report_check_types -max_capacitance -violators -digits 3}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
    foreach pin [get_pins -quiet $pin_name] {
      if {[get_property $pin direction] ne "output"} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "" && $iterm ne "NULL" && [string match *_$strength [[[$iterm getInst] getMaster] getName]]} {
        dict set load_drivers $iterm [list $pin_name $limit]
      }
    }
  }
}
set_max_capacitance 1000.0 [current_design]

# SLOW DRIVERS ON LATE PATHS
# Top run 23 failed setup at slow by 0.193 ns at 20 bank write-data registers, all behind
# u_stage.g_ingress[2].u_ingress.buf_rd[0]. Each path crossed a single-strength AND-OR gate that
# drives a long wire, at 1.2 to 1.3 ns each: _37961_ (sg13g2_a221oi_1) at 97.5 fF and 1.94 ns of
# slew, _37800_ (sg13g2_a21oi_1) at 115.1 fF, _38190_ (sg13g2_a221oi_1) at 91.3 fF. The routed
# passes size for slew and capacitance limits, which these are under, and their setup repair on
# the extraction left them. So on every setup path at slow with less than late_slow_setup slack,
# each single-strength driver whose output slew is over late_slow_slew drives a buffer of
# late_load_buffer beside its output as above, which takes the whole net, and so does each
# double-strength one with no larger size. Stronger drivers over it are the placement's buffers in
# front of the banks' pins, which a smaller buffer would weaken. With the limit at 0.9 ns, top run
# 24 still failed setup at slow by 0.016 ns at u_stage.u_bank5.u_sram.wdata[37], behind _38573_
# (sg13g2_a21oi_2, the largest) at 115.4 fF, 0.76 ns of slew and 0.656 ns.
set slow_paths [find_timing_paths -path_delay max -corner slow -slack_max $late_slow_setup \
  -group_path_count 1000 -endpoint_path_count 1]
set slow_drivers 0
foreach path $slow_paths {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[catch {get_property $pin direction} direction] || $direction ne "output"} continue
    if {[get_property $pin slew_max] <= $late_slow_slew * 1e9} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL" || [dict exists $load_drivers $iterm]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {!([string match *_1 $master] || ([string match *_2 $master] && [next_drive $master] eq ""))} continue
    dict set load_drivers $iterm [list [get_full_name $pin] slew]
    incr slow_drivers
  }
}
puts "eco late: [llength $slow_paths] setup paths under [format %.3f $late_slow_setup] ns at slow, $slow_drivers drivers over [format %.3f [expr {$late_slow_slew * 1e9}]] ns of slew on them"

set load_buffers 0
dict for {iterm found} $load_drivers {
  lassign $found pin_name limit
  set inst [$iterm getInst]
  set net [$iterm getNet]
  if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock] || $net eq "NULL" || [$net getSigType] eq "CLOCK" \
    || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
  if {$limit ne "slew" && [next_drive [[$inst getMaster] getName]] ne ""} continue
  set name [string map {\\ {} . _ [ _ ] _ / _ $ _} [$inst getName]]_load_buffer
  set buffer [place_cell $late_load_buffer $name [inst_center $inst]]
  set input [odb::dbNet_create $block ${name}_in]
  $iterm disconnect
  $iterm connect $input
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $net
  if {$limit eq "slew"} {
    puts "eco late: $pin_name on a late path over the slew limit, now behind $name"
  } else {
    puts "eco late: $pin_name over [format %.3f $limit] pF with no larger size, now behind $name"
  }
  incr load_buffers
}
puts "eco late: $load_buffers buffers after drivers with no larger size or on late paths"

set changed [changed_cells $before]
legalize_changed $changed
puts "eco late: [unroute_changes $locations $changed] nets routed again"
end_incremental_route $build/reports/congestion_csa_top_eco_late_1.rpt
set saved_guides [split_guides $routed_guide_piece]
detailed_route -output_drc $build/reports/eco_late_drc.rpt -or_seed 1 -verbose 1 {*}$detailed_route_options
restore_guides $saved_guides

# PADS
# A repeater takes its registers the whole way that the wire had delayed them, which is more
# than sign-off's port skew needs and more than the setup paths into them allow: on top run 17's
# layout the bank registers came 0.632 ns earlier, and setup into u_stage.u_bank0.addr_q[6] fell
# by 0.624 ns. So the repeaters' routes are extracted in a session of their own, and each
# repeater then takes single-strength buffers ahead of its input, beside it, one at a time, while
# the setup slack into its registers is more than late_clock_setup_give below its value before the
# repeater, or its latest register is earlier than its aim after the new mean, up to
# late_clock_pads. The net into the pads keeps its wire, which the detailed route mends at the
# moved pin. The pads' own short nets have no wire yet, and the timer reads the kept net without
# its wire to the first pad, so the latencies and slacks read after the first pad are corrected by
# that wire's delay (the repeater input's latency before the pad less the pad input's after it):
# with three pads and no correction, the bank registers were read 0.058 ns earlier than their
# extraction once routed.
write_db $build/eco_late_repeaters.odb
set ::env(EXTRACT_DB) $build/eco_late_repeaters.odb
set ::env(EXTRACT_PREFIX) $build/eco_late_repeaters
exec openroad -threads 4 -exit -no_init flow/extract.tcl -log $build/logs/eco_late_repeaters_extract.log >@ stdout 2>@ stderr
foreach corner $corners {
  read_spef -corner $corner $build/eco_late_repeaters_$corner.spef
}
set before_latencies [dict map {iterm latency} $latencies {expr {$latency - $mean}}]
set latencies [register_latencies]
set mean [mean_of $latencies]
report_spread "repeaters"
global_route -start_incremental
set locations [cell_locations]
set before [cell_masters]
foreach {repeater below setup_before aim} $placed {
  set input [$repeater findITerm A]
  set latest_pin [lindex $below 0]
  foreach iterm $below {
    if {[dict get $latencies $iterm] > [dict get $latencies $latest_pin]} {
      set latest_pin $iterm
    }
  }
  set from [expr {[dict get $latencies $latest_pin] - $mean}]
  set latest $from
  set setup [group_setup $below]
  set setup_repeated $setup
  dict set ::kept_wires [$input getNet] 1
  set input_latency [pin_latency $input]
  set bias 0.0
  set pads 0
  while {$pads < $late_clock_pads && ($setup < $setup_before - $late_clock_setup_give || $latest < $aim)} {
    insert_pads $input 1 [$repeater getName]
    incr pads
    if {$pads == 1} {
      set bias [expr {$input_latency - [pin_latency [[[clock_driver [$input getNet]] getInst] findITerm A]]}]
    }
    set latest [expr {[iterm_latency $latest_pin] + $bias - $mean}]
    set setup [expr {[group_setup $below] + $bias}]
  }
  balance_log [format "%s: %d pads, latest register %s ns after the mean (%s ns after the repeater, %s ns before it), setup %s ns (%s and %s ns)" \
    [$repeater getName] $pads [ns $latest] [ns $from] [ns [dict get $before_latencies $latest_pin]] [ns $setup] \
    [ns $setup_repeated] [ns $setup_before]]
}
set changed [changed_cells $before]
if {[dict size $changed]} {
  legalize_changed $changed
  puts "eco late: [unroute_changes $locations $changed] nets routed again"
  end_incremental_route $build/reports/congestion_csa_top_eco_late_2.rpt
  set saved_guides [split_guides $routed_guide_piece]
  detailed_route -output_drc $build/reports/eco_late_drc.rpt -or_seed 1 -verbose 1 {*}$detailed_route_options
  restore_guides $saved_guides
} else {
  end_incremental_route $build/reports/congestion_csa_top_eco_late_3.rpt
}

# ANTENNA DIODES
# As in the routed passes: a diode beside each gate pin that check_antennas names, with every
# other cell held, and only the nets that gained one routed again.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set index 0
for {set round 1} {$round <= $late_clock_antenna_rounds} {incr round} {
  check_antennas -report_file $build/reports/eco_late_antenna_round$round.rpt
  set pins {}
  set report [open $build/reports/eco_late_antenna_round$round.rpt]
  foreach line [split [read $report] "\n"] {
    if {[regexp {^  Pin: +(\S+) } $line -> pin_name]} {
      lappend pins $pin_name
    }
  }
  close $report
  puts "eco late: antenna round $round, [llength $pins] gate pins"
  if {![llength $pins]} break
  global_route -start_incremental
  set locations [cell_locations]
  set diodes {}
  foreach pin_name [lsort -unique $pins] {
    set gate [$block findInst [file dirname $pin_name]]
    if {$gate eq "NULL"} {
      error "eco late: gate of $pin_name not found"
    }
    set iterm [$gate findITerm [file tail $pin_name]]
    set box [$iterm getBBox]
    set diode [odb::dbInst_create $block $diode_master eco_late_antenna_$index]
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
  puts "eco late: [unroute_changes $locations $diodes] nets routed again"
  end_incremental_route $build/reports/congestion_csa_top_eco_late_4.rpt
  set saved_guides [split_guides $routed_guide_piece]
  detailed_route -output_drc $build/reports/eco_late_drc.rpt -or_seed 1 -verbose 1 {*}$detailed_route_options
  restore_guides $saved_guides
}
check_antennas -report_file $build/reports/antenna.rpt

restore_kit_rc
write_db $build/eco.odb
