set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centroid {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [inst_center [$iterm getInst]] dx dy
    incr x $dx
    incr y $dy
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

proc place_cell {master name location} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc move_pins {iterms net} {
  foreach iterm $iterms {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    if {$old eq "NULL" || [llength [$old getBTerms]] || [llength [$old getITerms]] > 1} continue
    set drivers [$old getITerms]
    if {[llength $drivers] && ![string match sg13g2_buf_* [[[[lindex $drivers 0] getInst] getMaster] getName]]} continue
    foreach pin $drivers {
      odb::dbInst_destroy [$pin getInst]
    }
    odb::dbNet_destroy $old
  }
}

# Leaves of at most eight sinks, cut from the sinks in order of x and then y.
proc leaf_groups {iterms count} {
  set sorted [lsort -command {apply {{a b} {
    lassign [inst_center [$a getInst]] ax ay
    lassign [inst_center [$b getInst]] bx by
    expr {$ax != $bx ? $ax - $bx : $ay - $by}
  }}} $iterms]
  set groups {}
  set size [expr {int(ceil([llength $sorted] / double($count)))}]
  for {set start 0} {$start < [llength $sorted]} {incr start $size} {
    lappend groups [lrange $sorted $start [expr {$start + $size - 1}]]
  }
  return $groups
}

# A branch of one driver and its leaves, each buffer at the middle of what it drives. The sinks
# leave their own leaves, and a leaf left with no sink is removed.
proc clock_branch {name source_net sinks leaf_count {driver_master sg13g2_buf_8} {leaf_master sg13g2_buf_8}} {
  set trunk [odb::dbNet_create $::block ${name}_trunk]
  $trunk setSigType CLOCK
  set leaves {}
  set index 0
  foreach group [leaf_groups $sinks $leaf_count] {
    set net [odb::dbNet_create $::block ${name}_leaf${index}_clk]
    $net setSigType CLOCK
    set leaf [place_cell $leaf_master ${name}_leaf$index [centroid $group]]
    [$leaf findITerm A] connect $trunk
    [$leaf findITerm X] connect $net
    move_pins $group $net
    lappend leaves [$leaf findITerm A]
    incr index
  }
  set driver [place_cell $driver_master ${name}_driver [centroid $leaves]]
  [$driver findITerm A] connect $source_net
  [$driver findITerm X] connect $trunk
  return $driver
}

# Clock nets of a clock that a tree buffer drives, with the latency of the buffer's output at the
# given corner, as the sign-off measure takes it.
proc tree_nets {clock corner} {
  sta::worst_slack_cmd max
  set found {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [lindex [lmap pin [$net getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
    if {$driver eq ""} continue
    set pin [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    if {[llength $pin] == 0} continue
    set times [::clock_arrival::at_vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0] rise 1]
    if {![dict exists $times $clock $corner]} continue
    lappend found [list $net [dict get $times $clock $corner]]
  }
  return $found
}

# The registers' mean latency of a clock at a corner, in seconds, leaving out the given pins.
proc mean_latency {clock corner {skip_pins {}}} {
  lassign [::clock_arrival::measure $clock] name pins means
  set sum 0.0
  set count 0
  dict for {pin corners} $pins {
    if {[sta::get_full_name $pin] in $skip_pins} continue
    set sum [expr {$sum + [dict get $corners $corner]}]
    incr count
  }
  expr {$sum / $count}
}

proc latency_of {pin_name clock corner} {
  sta::worst_slack_cmd max
  set pin [sta::get_port_pin_error pin [get_pins $pin_name]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict get $times $clock $corner
}

# The net that a clock net's buffers start from: a port's net or a clock gate's output.
proc clock_root {net} {
  while 1 {
    set driver [lindex [lmap pin [$net getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# The ungated tree net with room for one more load whose latency is nearest the target.
proc nearest_net {clock corner target root} {
  set best ""
  foreach entry [tree_nets $clock $corner] {
    lassign $entry net latency
    if {[llength [$net getITerms]] > 8 || [clock_root $net] ne $root} continue
    if {$best eq "" || abs($latency - $target) < abs($best_latency - $target)} {
      set best $net
      set best_latency $latency
    }
  }
  list $best $best_latency
}

proc pin_names {iterms} {
  lmap iterm $iterms {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}
}

# A clock wire from one point to another, with a repeater each spacing um and, where asked, one at
# its start. Returns the net at the far end.
proc repeated_wire {name source_net from to spacing {lead 0}} {
  lassign $from x0 y0
  lassign $to x1 y1
  set repeaters [expr {int(hypot($x1 - $x0, $y1 - $y0) / ($spacing * $::dbu))}]
  set net $source_net
  for {set index [expr {$lead ? 0 : 1}]} {$index <= $repeaters} {incr index} {
    set fraction [expr {double($index) / ($repeaters + 1)}]
    set location [list [expr {round($x0 + ($x1 - $x0) * $fraction)}] [expr {round($y0 + ($y1 - $y0) * $fraction)}]]
    set repeater [place_cell sg13g2_buf_16 ${name}_repeater$index $location]
    set next [odb::dbNet_create $::block ${name}_wire$index]
    $next setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm X] connect $next
    set net $next
  }
  return $net
}

proc net_driver_location {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [inst_center [$pin getInst]]
    }
  }
  foreach port [$net getBTerms] {
    set box [[lindex [$port getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "net [$net getName] has no driver"
}

# Mean register latency of each clock at each corner, for the level above.
proc write_latencies {file} {
  set out [open $file w]
  puts $out "# clock slow_ns fast_ns"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    lassign [::clock_arrival::measure $name] name pins means
    if {![dict size $means]} continue
    puts $out [format "%s %.4f %.4f" $name [expr {[dict get $means slow] * 1e9}] [expr {[dict get $means fast] * 1e9}]]
  }
  close $out
}
