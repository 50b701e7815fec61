# Procedures that the top's two ECO sessions share (flow/csa_top.eco.tcl and
# flow/csa_top.eco_routed.tcl).

# Names and masters of every cell, to find what a repair added or resized.
proc cell_masters {} {
  set masters {}
  foreach inst [$::block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Cells added or resized since BEFORE (from cell_masters), as a dictionary of instances.
proc changed_cells {before} {
  set changed {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      dict set changed $inst 1
    }
  }
  return $changed
}

# Legalizes the new and resized cells with every other cell held. Where a new cell finds no site
# within the legalizer's reach, the held cells are freed and the legalizer runs again: on the
# eighth pass the first repair on the new global route left four buffers without a site among
# the balance's pads (DPL-0036). A legal cell keeps its site in that second run.
proc legalize_changed {moving} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving $inst]} {
      lappend held $inst
      $inst setPlacementStatus LOCKED
    }
  }
  uplevel #0 {source flow/fence_members.tcl}
  set failed [catch {detailed_placement} message]
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    puts "eco: legalizing the changed cells alone failed ($message); legalizing every cell"
    detailed_placement
  }
  global_connect
  check_placement -verbose
}

# The same global routing capacity as in the route stage: none on Metal2 to Metal4 over the SRAMs.
proc set_route_capacity {} {
  foreach {layer adjustment} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ni $::sram_masters} continue
    set box [$inst getBBox]
    set area [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double([$::block getDefUnits])}}]
    foreach layer {Metal2 Metal3 Metal4} {
      set_global_routing_region_adjustment $area -layer $layer -adjustment 1.0
    }
  }
}

# set_layer_rc writes the fitted values into the database's technology, which every stage from
# placement on carried forward. The kit's own values are put back before the database is handed on.
proc restore_kit_rc {} {
  set kit_db [odb::dbDatabase_create]
  odb::read_lef $kit_db $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
  foreach layer [[$kit_db getTech] getLayers] {
    set own [[ord::get_db_tech] findLayer [$layer getName]]
    $own setResistance [$layer getResistance]
    $own setCapacitance [$layer getCapacitance]
    $own setEdgeCapacitance [$layer getEdgeCapacitance]
  }
  odb::dbDatabase_destroy $kit_db
}

# Locations of every cell, to find what a legalization moved.
proc cell_locations {} {
  set locations {}
  foreach inst [$::block getInsts] {
    dict set locations $inst [$inst getLocation]
  }
  return $locations
}

# Destroys the wires of every net on a cell that is new, resized (CHANGED) or moved since
# LOCATIONS (from cell_locations), so that the incremental routes take them again. Returns the
# number of nets.
proc unroute_changes {locations changed} {
  set touched {}
  foreach inst [$::block getInsts] {
    if {![dict exists $changed $inst] && [dict exists $locations $inst] \
      && [dict get $locations $inst] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [dict exists $::kept_wires $net]} continue
      dict set touched $net 1
    }
  }
  dict for {net unused} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [dict size $touched]
}

# The next drive strength of a cell's function, or nothing.
proc next_drive {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> base drive]} {
    return ""
  }
  set sizes {}
  foreach candidate [get_lib_cells */${base}_*] {
    if {[regexp "^${base}_(\[0-9\]+)\$" [get_name $candidate] -> size] && $size > $drive} {
      lappend sizes $size
    }
  }
  expr {[llength $sizes] ? "${base}_[lindex [lsort -integer $sizes] 0]" : ""}
}

# Drivers of pins over their slew or capacitance limit take the next drive strength of their
# function, in up to ROUNDS rounds. The nets keep their routes, so the extraction stays valid for
# them. Single-strength drivers, whose Liberty limit is 0.3 pF, are also held to SINGLE_LIMIT pF,
# and double-strength ones, whose limit is at most 0.6 pF, to DOUBLE_LIMIT pF.
# Returns the number of cells resized.
proc size_up_violators {rounds single_limit double_limit} {
  set resized 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set drivers {}
    foreach limit [list 1000.0 $single_limit $double_limit] strength {* 1 2} {
      set_max_capacitance $limit [current_design]
      with_output_to_variable report {report_check_types -max_slew -max_capacitance -violators -digits 3}
      foreach line [split $report "\n"] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
        foreach pin [get_pins -quiet $pin_name] {
          foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
            if {$strength eq "*" || [string match *_$strength [[$inst getMaster] getName]]} {
              dict set drivers $inst 1
            }
          }
        }
      }
    }
    set_max_capacitance 1000.0 [current_design]
    set count 0
    foreach inst [dict keys $drivers] {
      if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
      set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      if {$output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} continue
      set master [next_drive [[$inst getMaster] getName]]
      if {$master eq ""} continue
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr count
    }
    puts "eco routed: sizing round $round, [dict size $drivers] drivers of pins over, $count resized"
    incr resized $count
    if {!$count} break
  }
  return $resized
}

# SRAM outputs over LIMIT pF, which sizing cannot mend, each drive a buffer of MASTER beside the
# pin, which takes every load of the pin's net. The limit lies under the SRAMs' own 64 fF, since
# sign-off's extraction read u_stage.u_bank1.u_sram.u_macro/A_DOUT[0] at 65.69 fF in top run 10
# where the flow's had it within. Partition outputs are left out: they drive a buffer of their own
# inside the partition. Returns the number of buffers.
proc buffer_macro_outputs {master limit} {
  set_max_capacitance $limit [current_design]
  with_output_to_variable report {report_check_types -max_capacitance -violators -digits 3}
  set_max_capacitance 1000.0 [current_design]
  set outputs {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
    set inst [$::block findInst [file dirname $pin_name]]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ni $::sram_masters} continue
    set iterm [$inst findITerm [file tail $pin_name]]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    dict set outputs $iterm $pin_name
  }
  dict for {iterm pin_name} $outputs {
    set net [$iterm getNet]
    set loads [lmap load [$net getITerms] {expr {$load ne $iterm && [$load isInputSignal] ? $load : [continue]}}]
    set box [$iterm getBBox]
    set name [string map {\\ {} . _ [ _ ] _ / _} $pin_name]_buffer
    set buffer [place_cell $master $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set buffered [odb::dbNet_create $::block ${name}ed]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    foreach load $loads {
      $load disconnect
      $load connect $buffered
    }
    puts "eco routed: $pin_name over [expr {$limit * 1000}] fF, [llength $loads] loads behind $name"
  }
  return [dict size $outputs]
}

# Partition outputs whose net reaches a load over LIMIT ns of slew each drive a buffer of MASTER
# beside the pin, which takes every load of the net: the driver inside the partition cannot be
# sized from here. Sign-off read u_port2/scan_out[2]'s net at 2.613 ns against 2.507 ns at
# wire20107/A in top run 10, where the flow's extraction had it within. Returns the number of
# buffers.
proc buffer_block_outputs {master limit} {
  set_max_transition $limit [current_design]
  with_output_to_variable report {report_check_types -max_slew -violators -digits 3}
  set_max_transition 1000.0 [current_design]
  set outputs {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
    foreach pin [get_pins -quiet $pin_name] {
      foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set iterm [sta::sta_to_db_pin $driver]
        if {$iterm eq "" || $iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock]} continue
        if {[[[$iterm getInst] getMaster] getName] ni $::block_masters} continue
        dict set outputs $iterm [get_full_name $driver]
      }
    }
  }
  dict for {iterm pin_name} $outputs {
    set net [$iterm getNet]
    if {[$net isDoNotTouch] || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} continue
    set loads [lmap load [$net getITerms] {expr {$load ne $iterm && [$load isInputSignal] ? $load : [continue]}}]
    set box [$iterm getBBox]
    set name [string map {\\ {} . _ [ _ ] _ / _} $pin_name]_buffer
    set buffer [place_cell $master $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set buffered [odb::dbNet_create $::block ${name}ed]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    foreach load $loads {
      $load disconnect
      $load connect $buffered
    }
    puts "eco routed: $pin_name drives a pin over [format %.3f $limit] ns of slew, [llength $loads] loads behind $name"
  }
  return [dict size $outputs]
}

# Logic gates on setup paths with less than MARGIN ns of slack whose own stage takes more than
# STAGE_LIMIT ns each drive a buffer of MASTER beside their output, which takes every load of the
# gate's net and so the net's route. On top run 10's layout the worst paths lost 1.4 to 1.6 ns in
# single-strength gates with no larger drive in the library (_37592_, sg13g2_a221oi_1 into 102 fF
# at 2.02 ns of slew, and _38088_ and _38373_ alike), and as much again in the gate after them,
# which took that slew. Sizing cannot mend them and the repair's own buffering is left out (see
# the repair's comment). Registers, buffers, delay cells and clock nets are left alone. Times are
# in the timer's units, ns. Returns the number of buffers.
proc buffer_weak_drivers {master margin stage_limit} {
  set drivers {}
  set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin]
  foreach path $paths {
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output" \
        && $arrival - $previous > $stage_limit} {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "" && $iterm ne "NULL"} {
          dict set drivers $iterm [list [get_full_name $pin] [expr {$arrival - $previous}]]
        }
      }
      set previous $arrival
    }
  }
  set count 0
  dict for {iterm found} $drivers {
    lassign $found pin_name delay
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} continue
    set cell [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential] || [string match sg13g2_buf_* $cell] \
      || [string match sg13g2_dlygate* $cell]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
    set box [$iterm getBBox]
    set name [string map {\\ {} . _ [ _ ] _ / _ $ _} [$inst getName]]_weak_buffer
    # A driver that an earlier pass buffered already drives only its buffer.
    if {[$::block findInst $name] ne "NULL"} continue
    set buffer [place_cell $master $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set input [odb::dbNet_create $::block ${name}_in]
    $iterm disconnect
    $iterm connect $input
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $net
    puts [format "eco routed: %s (%s) took %.3f ns, now behind %s" $pin_name $cell $delay $name]
    incr count
  }
  return $count
}

# Loads on setup paths with less than MARGIN ns of slack whose wire from their driver takes more
# than WIRE_LIMIT ns move behind a buffer of MASTER halfway between the driver and them, which
# splits the wire in two. Clock nets, held nets and port nets are left alone. Times are in the
# timer's units, ns. Returns the number of buffers.
proc buffer_long_wires {master margin wire_limit} {
  set nets {}
  set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin]
  foreach path $paths {
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "input" && $arrival - $previous > $wire_limit} {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "" && $iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          dict set nets [$iterm getNet] $iterm [expr {$arrival - $previous}]
        }
      }
      set previous $arrival
    }
  }
  set count 0
  dict for {net loads} $nets {
    if {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$driver eq ""} continue
    set box [$driver getBBox]
    set from [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set to [centroid [dict keys $loads]]
    set location [list [expr {([lindex $from 0] + [lindex $to 0]) / 2}] [expr {([lindex $from 1] + [lindex $to 1]) / 2}]]
    set name [string map {\\ {} . _ [ _ ] _ / _ $ _} [$net getName]]_wire_buffer
    if {[$::block findInst $name] ne "NULL"} continue
    set buffer [place_cell $master $name $location]
    set split [odb::dbNet_create $::block ${name}ed]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $split
    move_pins [dict keys $loads] $split
    puts [format "eco routed: %s, %d loads up to %.3f ns of wire, behind %s" [$net getName] [dict size $loads] \
      [tcl::mathfunc::max {*}[dict values $loads]] $name]
    incr count
  }
  return $count
}

# Pins over FRACTION of the slew limit, read with a design limit of FRACTION times SLEW_LIMIT ns:
# their drivers take the next drive strength, and a driver with no larger size drives a buffer of
# MASTER beside its output, which takes the net and its route. Returns the number of cells changed.
proc mend_slew_margin {master slew_limit fraction} {
  set_max_transition [expr {$slew_limit * $fraction}] [current_design]
  with_output_to_variable report {report_check_types -max_slew -violators -digits 3}
  set_max_transition 1000.0 [current_design]
  set drivers {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
    foreach pin [get_pins -quiet $pin_name] {
      foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set iterm [sta::sta_to_db_pin $driver]
        if {$iterm ne "" && $iterm ne "NULL"} {
          dict set drivers $iterm [get_full_name $driver]
        }
      }
    }
  }
  set count 0
  dict for {iterm pin_name} $drivers {
    set inst [$iterm getInst]
    set net [$iterm getNet]
    if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock] || $net eq "NULL" || [$net getSigType] eq "CLOCK" \
      || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
    set next [next_drive [[$inst getMaster] getName]]
    if {$next ne ""} {
      $inst swapMaster [[ord::get_db] findMaster $next]
      puts "eco routed: $pin_name over [format %.2f [expr {$slew_limit * $fraction}]] ns of slew, sized to $next"
    } else {
      set box [$iterm getBBox]
      set name [string map {\\ {} . _ [ _ ] _ / _ $ _} [$inst getName]]_slew_buffer
      if {[$::block findInst $name] ne "NULL"} continue
      set buffer [place_cell $master $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
      set input [odb::dbNet_create $::block ${name}_in]
      $iterm disconnect
      $iterm connect $input
      [$buffer findITerm A] connect $input
      [$buffer findITerm X] connect $net
      puts "eco routed: $pin_name over [format %.2f [expr {$slew_limit * $fraction}]] ns of slew, now behind $name"
    }
    incr count
  }
  return $count
}

# Hold endpoints under MARGIN ns of hold slack at the fast corner whose capture clock arrives more
# than SKEW ns after their launch clock, and that keep more than SETUP_ROOM ns of setup slack, get
# a delay cell of MASTER ahead of their data pin, beside the register. The flow's extraction and
# sign-off's differ most on such pairs, whose clocks part early in the tree: on top run 12's
# layout sign-off read u_ret_stage.head_entry[4] at -0.018 ns, 1.04 ns of skew, where the flow's
# extraction had it over its 0.1 ns margin. Returns the number of delay cells.
proc pad_skewed_holds {master margin skew setup_room} {
  set found {}
  set paths [find_timing_paths -path_delay min -corner fast -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin]
  foreach path $paths {
    # The path's first point is the launching register's output. Each search frees the paths of
    # the one before, and a timing update frees them too, so nothing is timed inside this loop.
    set start [get_property [lindex [get_property $path points] 0] pin]
    set end [get_property $path endpoint]
    set start_iterm [sta::sta_to_db_pin $start]
    set end_iterm [sta::sta_to_db_pin $end]
    if {$start_iterm eq "" || $start_iterm eq "NULL" || $end_iterm eq "" || $end_iterm eq "NULL"} continue
    if {[[$end_iterm getMTerm] getName] ne "D"} continue
    if {[[$end_iterm getInst] findITerm CLK] eq "NULL" || [[$start_iterm getInst] findITerm CLK] eq "NULL"} continue
    # Names as the database keeps them, which the timer's patterns take.
    dict set found $end_iterm [list "[[$start_iterm getInst] getName]/CLK" $end [get_property $path slack]]
  }
  set count 0
  dict for {iterm entry} $found {
    lassign $entry launch_name end slack
    set end_name [get_full_name $end]
    set clock_name "[[$iterm getInst] getName]/CLK"
    # Pairs of other clocks (hclk) have no core_clk arrival and are left out.
    if {[catch {expr {([latency_of $clock_name core_clk fast] - [latency_of $launch_name core_clk fast]) * 1e9}} \
      spread] || $spread <= $skew} continue
    set setup [get_property $end slack_max]
    if {$setup <= $setup_room} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isDoNotTouch]} continue
    set name [string map {\\ {} . _ [ _ ] _ / _ $ _} [[$iterm getInst] getName]]_skew_hold
    if {[$::block findInst $name] ne "NULL"} continue
    set delay [place_cell $master $name [inst_center [$iterm getInst]]]
    set delayed [odb::dbNet_create $::block ${name}_out]
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $delayed
    $iterm disconnect
    $iterm connect $delayed
    puts [format "eco routed: %s hold %.3f ns with the capture clock %.3f ns after the launch, behind %s" \
      $end_name $slack $spread $name]
    incr count
  }
  return $count
}

# Clock pins over LIMIT ns of slew, which the tree leaves far from their driver on the flow's
# extraction (registers and clock gates on its trunk nets, or a leaf's sinks far from their
# buffer), move behind a sg13g2_buf_8 at the centroid of their group: the pins of one net that lie
# within REACH um of each other form a group. Where KEEP is 1, the net that the buffer's input
# joins keeps its wire, which the detailed route then mends at the changed pin, so that the rest
# of the net, a trunk for other branches, keeps its route. Returns the number of buffers.
proc buffer_clock_pins {limit reach keep} {
  set by_net {}
  foreach pin [get_pins */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set net [$iterm getNet]
    dict lappend by_net $net $iterm
  }
  set buffers 0
  dict for {net iterms} $by_net {
    set index 0
    foreach group [gap_groups $iterms $reach] {
      set name [$net getName]_pin_buffer$index
      while {[$::block findInst $name] ne "NULL"} {
        incr index
        set name [$net getName]_pin_buffer$index
      }
      set buffer [place_cell sg13g2_buf_8 $name [centroid $group]]
      set part [odb::dbNet_create $::block [$net getName]_pin$index]
      $part setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $part
      move_pins $group $part
      puts "eco routed: [$net getName]: [llength $group] clock pins behind $name"
      if {$keep} {
        dict set ::kept_wires $net 1
      }
      incr index
      incr buffers
    }
  }
  return $buffers
}

# Each output port in PORTS takes COUNT cells of MASTER between its driver and the port, the last
# one beside the port. Returns the number of cells placed.
proc delay_output_ports {ports master count} {
  set placed 0
  set core [$::block getCoreArea]
  foreach port_name $ports {
    set port [$::block findBTerm $port_name]
    if {$port eq "NULL"} {
      error "eco routed: no port $port_name"
    }
    set port_net [$port getNet]
    set drivers [lmap iterm [$port_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] != 1} {
      error "eco routed: $port_name has [llength $drivers] drivers"
    }
    set box [$port getBBox]
    set location [list [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}] \
      [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]]
    set prefix [string map {[ _ ] _} $port_name]_delay
    set net [odb::dbNet_create $::block ${prefix}ed0]
    set driver [lindex $drivers 0]
    set held_net [$port_net isDoNotTouch]
    $port_net setDoNotTouch 0
    $driver disconnect
    $driver connect $net
    for {set index 0} {$index < $count} {incr index} {
      set cell [place_cell $master $prefix$index $location]
      [$cell findITerm A] connect $net
      if {$index == $count - 1} {
        set net $port_net
      } else {
        set net [odb::dbNet_create $::block ${prefix}ed[expr {$index + 1}]]
      }
      [$cell findITerm X] connect $net
      incr placed
    }
    $port_net setDoNotTouch $held_net
  }
  return $placed
}
