source flow/$::env(LEVEL).cfg.tcl
source flow/kit.tcl
source flow/incremental_route.tcl
read_db $build/route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
source flow/repair_sdc.tcl
read_sdc $repair_sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal5
set_routing_layers -signal $signal_layers -clock $clock_layers

# LEVEL STEPS
# Timing and electrical fixes go ahead of the diodes, since their new wires can break the
# antenna rule again.
if {[file exists flow/$level.eco.tcl]} {
  source flow/$level.eco.tcl
}

# ANTENNA DIODES
# A diode goes on each gate pin that check_antennas names, with the cells around it held, and only
# the nets that gained one are routed again. A pin that still fails gets another in the next round.
#
# SRAM INPUTS
# check_antennas passes every SRAM input, while the strict antenna check (make antenna_strict),
# in which a layer counts only the diffusion joined to the gate up to that layer, found SRAM input
# gates over the ratio of 200 in every partition layout from run 17 on: A_ADDR[4], A_ADDR[6] and
# A_WEN of the receive buffer and the pair-state SRAM, A_CLK and A_BIST_ADDR[5] among them, up to
# 251, with up to 190 of it on Metal4 inside the SRAM, and some on nets of 16 um. Where
# sram_input_diodes is 1, the first round also gives a diode to each SRAM input pin with a net.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set index 0
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  check_antennas -report_file $build/reports/antenna_round$round.rpt
  set report [open $build/reports/antenna_round$round.rpt]
  set violations {}
  foreach line [split [read $report] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net_name]} continue
    if {[regexp {^  Pin: +(\S+) } $line -> pin_name]} {
      lappend violations [list $net_name $pin_name]
    }
  }
  close $report
  if {$round == 1 && [info exists sram_input_diodes] && $sram_input_diodes} {
    set sram_pins 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ni $sram_masters} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        lappend violations [list [[$iterm getNet] getName] "[$inst getName]/[[$iterm getMTerm] getName]"]
        incr sram_pins
      }
    }
    puts "antenna eco: $sram_pins SRAM input pins take a diode"
  }
  puts "antenna eco round $round: [llength $violations] pins"
  if {[llength $violations] == 0} break

  global_route -start_incremental
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend held $inst
      $inst setPlacementStatus LOCKED
    }
  }
  set touched {}
  foreach violation $violations {
    lassign $violation net_name pin_name
    set net [$block findNet $net_name]
    set gate [$block findInst [file dirname $pin_name]]
    if {$net eq "NULL" || $gate eq "NULL"} {
      error "antenna eco: $net_name or $pin_name not found"
    }
    set box [[$gate findITerm [file tail $pin_name]] getBBox]
    set diode [odb::dbInst_create $block $diode_master antenna_eco_$index]
    $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    dict set touched [$net getName] $net
    incr index
  }
  source flow/fence_members.tcl
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_connect
  check_placement -verbose
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  end_incremental_route $build/reports/congestion_eco_1.rpt
  detailed_route -output_drc $build/reports/eco_drc.rpt -or_seed 1 -verbose 1
}
check_antennas -report_file $build/reports/antenna.rpt
write_db $build/eco.odb
