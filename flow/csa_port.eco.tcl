# EXTRACTED PARASITICS
# The repairs judge the routed nets. Extraction runs in a session of its own, because it rewrites
# the router's wires in the database, which detailed routing then refuses (DRT-1010).
set ::env(EXTRACT_DB) $build/route.odb
set ::env(EXTRACT_PREFIX) $build/eco
exec openroad -threads 4 -exit -no_init flow/extract.tcl -log $build/logs/eco_extract.log >@ stdout 2>@ stderr
foreach corner $corners {
  read_spef -corner $corner $build/eco_$corner.spef
}

# Every edit below is made inside the incremental global route, which routes only the nets that
# change after its start: on the rebuild after the framer's status fix a slew buffer made ahead of
# it kept its site in legalization, and its net was left without a wire (partition run 5).
global_route -start_incremental

source flow/clock_branches.tcl
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# CLOCK FANOUT
# Liberty's fanout limit of 8 holds on clock nets too. With the tree builder's buffers every 300 um,
# the tree below the receive content registers' clock gate (_19518_, 80 registers) came out with
# its root buffer driving its 16 leaf buffers directly: clkbuf_0__09623_ at a fanout of 16 failed
# sign-off's electrical check in partition run 22. Each of the tree builder's buffers with more
# than 8 loads gets copies of itself on the same input net, and its loads are shared out among them
# in order of x, so that no level is added. The buffer and its copies are routed again with the
# round's changes.
set clock_copies 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set output [$inst findITerm X]
  set net [$output getNet]
  if {$output eq "NULL" || $net eq "NULL"} continue
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] <= 8} continue
  set groups [leaf_groups $loads [expr {int(ceil([llength $loads] / 8.0))}]]
  set input_net [[$inst findITerm A] getNet]
  foreach group [lrange $groups 1 end] {
    set copy [place_cell [[$inst getMaster] getName] [$inst getName]_copy$clock_copies [$inst getLocation]]
    set copy_net [odb::dbNet_create $block [$net getName]_copy$clock_copies]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $input_net
    [$copy findITerm X] connect $copy_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $copy_net
    }
    incr clock_copies
  }
  dict unset before [$inst getName]
  puts "eco clock fanout: [$inst getName] drove [llength $loads], now [llength [lindex $groups 0]] and [llength [lrange $groups 1 end]] copies"
}
puts "eco clock fanout: $clock_copies buffer copies"

# TX REGISTER SCAN SUCCESSORS
# The TX registers' output nets are held from the tree stage on, so the repairs below cannot pad or
# buffer their scan successors. Scan stitching by location can give the divider a far successor:
# on the rebuild after the framer's status fix its output ran 550 um to the scan input of
# u_tx.u_framer.read_buffer[129], which loaded it with 59 fF (0.59 ns at slow), and the forwarded
# clock left 0.3 ns late (TX hold at slow missed by 0.313 ns in partition run 5). The divider's scan
# successors are fed through a buffer beside it. A data register's successor close by can miss
# hold instead: on the rebuild for the credit and word-sync repairs tx_data[8]'s flop fed
# u_tx.u_tx_cluster.load's scan input 0.026 ns short at fast. A scan input of a data register's
# successor with less hold slack than the shift repair's margin gets a buffer beside it, on a net
# that the hold repair may pad. It stands where the data net's wire ended, so that the TX data
# keep the load that the window was set with.
set divider [$block findInst {u_tx.u_tx_cluster.divider$_DFF_PN0_}]
set tx_registers [get_fanin -flat -to [get_ports {tx_clk tx_data*}] -startpoints_only -only_cells]
set scan_buffers 0
foreach register $tx_registers {
  set flop [sta::sta_to_db_inst $register]
  set flop_net [[$flop findITerm Q] getNet]
  set scan_loads [lmap iterm [$flop_net getITerms] {
    expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD" ? $iterm : [continue]}
  }]
  if {$flop ne $divider} {
    set short_pins {}
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $register -filter "direction == output"]]] {
      if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] eq "SCD" &&
          [get_property $pin slack_min] < $eco_shift_hold_margin} {
        lappend short_pins [sta::sta_to_db_pin $pin]
      }
    }
    set scan_loads [lmap iterm $scan_loads {expr {$iterm in $short_pins ? $iterm : [continue]}}]
  }
  foreach iterm $scan_loads {
    set held_net [$flop_net isDoNotTouch]
    $flop_net setDoNotTouch 0
    set site [expr {$flop eq $divider ? $flop : [$iterm getInst]}]
    set scan_buffer [place_cell sg13g2_buf_1 tx_scan_buffer_$scan_buffers [inst_center $site]]
    set scan_net [odb::dbNet_create $block tx_scan_$scan_buffers]
    [$scan_buffer findITerm A] connect $flop_net
    [$scan_buffer findITerm X] connect $scan_net
    move_pins [list $iterm] $scan_net
    $flop_net setDoNotTouch $held_net
    incr scan_buffers
  }
}
puts "eco tx: $scan_buffers scan inputs after TX registers behind buffers"

# FORWARDED CLOCK DELAY
# The tree stage picks the delay cell by the top's window from placed arcs. On the extracted arcs
# of the partition's own window the forwarded clock needs the next size up (see the ECO section of
# the settings).
set delay_cell [$block findInst u_tx.u_tx_cluster.u_clock_delay.u_cell]
$delay_cell swapMaster [[ord::get_db] findMaster $tx_clock_delay_cell]

proc larger_size {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> base drive]} {
    return ""
  }
  set sizes {}
  foreach candidate [get_lib_cells */${base}_*] {
    set name [get_name $candidate]
    if {[regexp "^${base}_(\[0-9\]+)\$" $name -> size] && $size > $drive} {
      lappend sizes $size
    }
  }
  if {![llength $sizes]} {
    return ""
  }
  return ${base}_[lindex [lsort -integer $sizes] 0]
}

# TX DATA SPREAD
# The window leaves no room for a data bit that runs late of the others: on a rebuild one bit
# missed TX setup at fast by 0.001 ns, 0.023 ns behind the next, because its flop's output carried
# twice the others' load. A bit more than 0.01 ns past the median at fast gets the next size of
# its flop. Arrivals are in ns.
proc fast_arrival {port} {
  set path [find_timing_paths -to [get_ports $port] -unconstrained -corner fast -path_delay max -endpoint_path_count 1]
  list [get_property [lindex [get_property $path points] end] arrival] [get_cells -of_objects [get_property $path startpoint]]
}
set tx_bits [lmap port [get_ports tx_data*] {get_full_name $port}]
set arrivals [lmap bit $tx_bits {lindex [fast_arrival $bit] 0}]
set median [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
foreach bit $tx_bits arrival $arrivals {
  if {$arrival - $median <= 0.01} continue
  set flop [sta::sta_to_db_inst [lindex [fast_arrival $bit] 1]]
  set master [larger_size [[$flop getMaster] getName]]
  if {$master eq ""} continue
  $flop swapMaster [[ord::get_db] findMaster $master]
  puts [format "eco tx: %s %.3f ns at fast against a median of %.3f ns, %s to %s, now %.3f ns" $bit \
    $arrival $median [$flop getName] $master [lindex [fast_arrival $bit] 0]]
}

# TX WINDOW SIZES
# Sizes set by hand for the layout, from single-corner timing of its hand-off views (each corner in
# a session of its own, as sign-off times them), since with several corners loaded the forwarded
# clock's latency mixes them. On the layout of the link-reset repairs, with the earlier list (the
# forwarded clock's port buffer at sg13g2_buf_2, tx_data[8]'s buffer and flop one size up), every
# bit sat at -0.012 to +0.016 ns of output setup at fast with 0.062 to 0.124 ns of output hold at
# slow, and sign-off failed tx_data[6] by 0.006 ns. The clock's port buffer back at sg13g2_buf_1
# brings the forwarded rise later (setup at fast +0.012 ns, hold at slow -0.035 ns at every bit),
# and each bit then takes the flop (sg13g2_sdfrbpq_1 or _2) and port buffer (sg13g2_buf_1 or _2)
# of the four whose smaller of setup at fast and hold at slow less 0.02 ns is largest, the 0.02 ns
# being about what the top's window has read less hold than the partition's: on the views before
# this ECO, setup at fast +0.011 ns (tx_data[6]) and hold at slow +0.036 ns (tx_data[19]) at worst.
# tx_data[6] launches from another leaf of the TX cluster's clock than the divider and reads about
# 0.02 ns later than its neighbours at every size. A rebuild that moves the TX cluster needs the
# list looked at again (make link_table LEVEL=csa_port).
foreach {port part master} $tx_window_sizes {
  if {$part eq "register"} {
    set cells [lmap cell [get_fanin -flat -to [get_ports $port] -startpoints_only -only_cells] {sta::sta_to_db_inst $cell}]
  } else {
    set cells [lmap iterm [[[$block findBTerm $port] getNet] getITerms] {
      expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}
    }]
  }
  if {[llength $cells] != 1} {
    error "eco tx: no single $part for $port"
  }
  set inst [lindex $cells 0]
  set from [[$inst getMaster] getName]
  $inst swapMaster [[ord::get_db] findMaster $master]
  puts "eco tx: $port $part [$inst getName] from $from to $master"
}

# ROUNDS ON THE ROUTED CHANGES
# The repairs below judge the extracted wires that they start from, and the detailed route of
# their changes also moves wires of nets that they did not touch. In partition run 19, which had
# one round, the SRAM enable u_ctrl.u_pipe.sram_enable read 0.036 pF and 0.502 ns of slew at A_MEN
# before the ECO and 0.052 pF and 0.704 ns after it, over the SRAM's 0.595 ns, with neither of its
# pins changed. So each round after the first extracts the result of the round before, in a
# session of its own, and repairs what it finds there, until a round finds nothing (at most
# eco_rounds rounds of repair, its settings). A round's slew buffers can also take a hold path
# under its limit after that round's hold repair (an SRAM address pin, 0.024 ns short at fast, on
# a trial of these rounds that did not look at hold), so the rounds go on while any end misses
# hold as well.
proc hold_short_ends {} {
  set ends {}
  foreach corner $::corners {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max 0.0] {
      lappend ends [get_full_name [get_property $path endpoint]]
    }
  }
  return [lsort -unique $ends]
}
for {set eco_round 1} {$eco_round <= $eco_rounds + 1} {incr eco_round} {
  if {$eco_round > 1} {
    write_db $build/eco_round.odb
    set ::env(EXTRACT_DB) $build/eco_round.odb
    set ::env(EXTRACT_PREFIX) $build/eco_round
    exec openroad -threads 4 -exit -no_init flow/extract.tcl -log $build/logs/eco_round${eco_round}_extract.log >@ stdout 2>@ stderr
    foreach corner $corners {
      read_spef -corner $corner $build/eco_round_$corner.spef
    }
    set left_slew [lmap pin [slew_violators] {expr {$pin in $slew_left ? [continue] : $pin}}]
    set left_setup [setup_short_ends]
    set left_hold [hold_short_ends]
    puts "eco round $eco_round: on the routed changes [llength $left_slew] pins over their slew or capacitance limit ([join $left_slew { }]), [llength $left_setup] register ends under $eco_setup_margin ns at slow, worst [worst_setup_text], [llength $left_hold] ends short of hold ([join $left_hold { }])"
    if {![llength $left_slew] && ![llength $left_setup] && ![llength $left_hold]} break
    if {$eco_round > $eco_rounds} {
      puts "eco: repairs left after $eco_rounds rounds"
      break
    }
    global_route -start_incremental
    set before {}
    foreach inst [$block getInsts] {
      dict set before [$inst getName] [[$inst getMaster] getName]
    }
  }

  # SETUP ON THE EXTRACTED LAYOUT
  # The global route's estimate reads some control paths of u_ctrl far better than their routed
  # wires do. In partition run 19's route stage link_state to tx_credit had 1.073 ns of setup on the
  # estimate and -1.063 ns on the extraction at slow, through an sg13g2_nand3_1 on 145 fF (1.70 ns)
  # and an sg13g2_nor4_1 on 92 fF (1.96 ns), so the tree stage's and the global route's repairs
  # never reach such a path. The slew repair below took the sg13g2_nor4_1 one size up only because
  # its 2.396 ns of slew was over its 2.382 ns limit. Here every path to a register or macro pin
  # under eco_setup_margin at slow has each of its combinational cells whose stage takes more than
  # eco_setup_stage go one drive strength up, step by step, on the extracted wires. Registers,
  # clock cells, delay cells and held cells keep their size, and paths to ports are left to their
  # budgets and the TX window sizes above.
  proc setup_short_ends {} {
    set ends {}
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max $::eco_setup_margin] {
      if {[[get_property $path endpoint] is_top_level_port]} continue
      lappend ends $path
    }
    return $ends
  }
  proc worst_setup_text {} {
    set ends [setup_short_ends]
    if {![llength $ends]} {
      return "none under [format %.3f $::eco_setup_margin] ns"
    }
    set worst [lindex $ends 0]
    format "%.3f ns at %s" [get_property $worst slack] [get_full_name [get_property $worst endpoint]]
  }
  puts "eco setup: before, [llength [setup_short_ends]] register ends under $eco_setup_margin ns at slow, worst [worst_setup_text]"
  set setup_resized 0
  for {set round 1} {$round <= 6} {incr round} {
    set ends [setup_short_ends]
    if {![llength $ends]} break
    set upsized {}
    foreach path $ends {
      set previous ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && ![$pin is_top_level_port] && [get_property $pin direction] eq "output" &&
            $arrival - $previous > $eco_setup_stage} {
          set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
          set master [[$inst getMaster] getName]
          set net [[sta::sta_to_db_pin $pin] getNet]
          if {![dict exists $upsized $inst] && ![$inst isDoNotTouch] && [$inst findITerm CLK] eq "NULL" &&
              ![string match sg13g2_dlygate* $master] &&
              ($net eq "NULL" || [$net getSigType] ne "CLOCK")} {
            set larger [larger_size $master]
            if {$larger ne ""} {
              dict set upsized $inst $larger
            }
          }
        }
        set previous $arrival
      }
    }
    puts "eco setup round $round: [llength $ends] register ends under $eco_setup_margin ns, [dict size $upsized] cells one size up"
    if {![dict size $upsized]} break
    dict for {inst larger} $upsized {
      $inst swapMaster [[ord::get_db] findMaster $larger]
    }
    incr setup_resized [dict size $upsized]
  }
  puts "eco setup: $setup_resized cells one size up, worst [worst_setup_text]"

  # SHIFT INPUT HOLD
  # The shift constraints give the top's inputs a minimum delay of 0 against 0.2 ns in func, so the
  # tree stage's hold repair, which reads the functional constraints, can leave those paths short in
  # shift. Hold is repaired here with the top's inputs at the shift minimum, and the functional
  # minimum is put back afterwards.
  set top_side [at_mean_arrival core_clk]
  set top_inputs [get_ports -filter "direction == input" {core_up port_id* cmd_* rsp_* reg_*}]
  set_input_delay {*}$top_side -min 0.0 $top_inputs
  repair_timing -hold -hold_margin $eco_shift_hold_margin
  set_input_delay {*}$top_side -min 0.2 $top_inputs

  # SLEW AND CAPACITANCE
  # Long nets to the SRAMs' bottom-edge pins kept the weak drivers that placement gave them.
  # repair_design reads no extracted parasitics here (EST-0027) and left them, so each driver of a
  # pin over its limit takes the next drive strength of its own function until none is left or the
  # function has no larger size.
  proc slew_violators {} {
    set pins {}
    with_output_to_variable report {report_check_types -max_slew -max_capacitance -violators -digits 3}
    foreach line [split $report "\n"] {
      if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
        lappend pins $pin
      }
    }
    # The SRAM inputs are held to a tighter limit, since sign-off's extraction read A_DIN[19] at
    # 0.636 ns against 0.595 ns where this one had passed it (partition run 5).
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"] {
      if {[get_property $pin slew_max] > $::eco_sram_slew} {
        lappend pins [get_full_name $pin]
      }
    }
    return [lsort -unique $pins]
  }
  # Capacitance is held to eco_capacitance_limit, and the standard cells' slew to eco_slew_fraction
  # of their limit (see the ECO section of the settings).
  set_max_capacitance $eco_capacitance_limit [current_design]
  set_max_transition [expr {$eco_slew_fraction * $cell_slew_limit}] [current_design]
  # The slew buffers' names and the cells already buffered carry over from round to round.
  if {$eco_round == 1} {
    set slew_buffers 0
    set slew_buffered {}
  }
  for {set round 1} {$round <= 4} {incr round} {
    set violators [slew_violators]
    puts "eco slew round $round: [llength $violators] pins over"
    if {![llength $violators]} break
    set drivers {}
    foreach pin $violators {
      # A port over its limit has no driver here. The drivers are taken as database instances,
      # since a name with brackets reads differently in the timer and the database: the rebuild
      # from a clean checkout stopped here on one (invalid command name "NULL").
      if {[llength [get_ports -quiet $pin]]} continue
      foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
        dict set drivers [sta::sta_to_db_inst [get_cells -of_objects $driver]] 1
      }
    }
    set resized 0
    foreach inst [dict keys $drivers] {
      set name [$inst getName]
      # The tree's own buffers drive more than the ECO's capacitance limit by design.
      set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      if {[$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} continue
      set master [larger_size [[$inst getMaster] getName]]
      if {[$inst isDoNotTouch]} {
        puts "eco slew: $name is held"
        continue
      }
      if {$master ne ""} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr resized
        continue
      }

      # A cell with no larger size, a hold delay cell or an o21ai_1 for example, gets a buffer after
      # it that drives the net instead, once: its own net keeps the extracted wire until the route
      # below, so it still reads slow in the next round. The largest buffers are left as they are.
      if {[dict exists $slew_buffered $name] || [string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      dict set slew_buffered $name 1
      set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      set net [$output getNet]
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      set buffer [place_cell sg13g2_buf_4 eco_slew_buffer$slew_buffers [inst_center $inst]]
      set driven [odb::dbNet_create $block eco_slew_net$slew_buffers]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $driven
      move_pins $loads $driven
      puts "eco slew: buffer after $name ([[$inst getMaster] getName])"
      incr slew_buffers
      incr resized
    }
    if {!$resized} break
  }
  # What this repair leaves by design (the tree's buffers over the capacitance limit, the largest
  # buffers, cells already buffered) is not looked for again in the next round.
  set slew_left [slew_violators]

  # CHANGED CELLS
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  puts "eco: [llength $changed] cells added or resized"

  # PLACEMENT AND ROUTING OF THE CHANGES
  # Only the new and resized cells move. Their nets lose their wires and are routed again.
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
      lappend held $inst
      $inst setPlacementStatus LOCKED
    }
  }
  source flow/fence_members.tcl
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_connect
  check_placement -verbose
  set rerouted {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set rerouted [$net getName] $net
    }
  }
  dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $rerouted] nets routed again"
  end_incremental_route $build/reports/congestion_csa_port_eco_1.rpt
  detailed_route -output_drc $build/reports/eco_timing_drc.rpt -or_seed 1 -verbose 1
}
