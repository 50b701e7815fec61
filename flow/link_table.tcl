proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

proc fail {message} {
  puts "FAIL: $message"
  lappend ::failures $message
}

# A driver with no load, such as an unused input, has no wire to extract.
proc check_parasitics {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set missing {}
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    if {[llength [get_ports -quiet $name]]} {
      set net [[[sta::get_port_pin [get_ports $name]] term] net]
    } else {
      set net [[get_pins $name] net]
    }
    if {$net eq "NULL"} continue
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[$pin is_load] && ([$pin is_leaf] || [$pin is_top_level_port])} {
        lappend missing $name
        break
      }
    }
    $pins finish
    if {[llength $missing] == 5} break
  }
  if {[llength $missing]} {
    set summary [join [regexp -all -inline {\d+ [^.]*drivers} $report] ", "]
    fail "drivers without parasitics, such as [join $missing ", "] ($summary, loaded or not)"
  }
}

proc bits {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]
}

# Slack and output delay of the worst path, read at once, because the next search frees the path.
proc worst_path {side args} {
  set paths [find_timing_paths -path_delay $side {*}$args]
  if {[llength $paths] != 1} {
    return ""
  }
  set path [lindex $paths 0]
  list [get_property $path slack] [sta::time_sta_ui [$path margin]]
}

proc late_arrival {pin} {
  expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
}

proc row {signal setup hold {offset ""} {phy_setup ""} {phy_hold ""}} {
  regexp {^(.*)\[(\d+)\]$} $signal -> bus bit
  set values {}
  set verdict ""
  foreach value [list $setup $hold $offset $phy_setup $phy_hold] column {setup hold offset "PHY setup" "PHY hold"} {
    if {$value eq ""} {
      lappend values ""
      continue
    }
    lappend values [format %.3f $value]
    if {$value < 0} {
      set verdict FAIL
      lappend ::misses [list $value $signal $column]
    }
  }
  puts $::csv [join [list $::level $::corner $bus $bit {*}$values] ,]
  puts [format "%-12s %4s %8s %8s %8s %8s %8s  %s" $bus $bit {*}$values $verdict]
}

set corner [setting CORNER slow]
set failures {}
set misses {}

# LIBRARIES
# The top is timed flat, so the partition's abstracts stay out.
set corners [list $corner]
source flow/csa_port.cfg.tcl
set port_srams $sram_masters
source flow/csa_top.cfg.tcl
set sram_masters [lsort -unique [concat $sram_masters $port_srams]]
set block_masters {}
source flow/kit.tcl

# NETLISTS AND PARASITICS
# The level is set after the configurations, which name their own.
set level [setting LEVEL csa_port]
set port_views [setting PORT_VIEWS build/csa_port/views]
read_verilog $port_views/csa_port.v
set parasitics [list $port_views/csa_port_$corner.spef {}]
set links {""}
if {$level eq "csa_top"} {
  set top_views [setting TOP_VIEWS build/csa_top/views]
  read_verilog $top_views/csa_top.v
  set parasitics [list $top_views/csa_top_$corner.spef {}]
  set links {0 1 2 3}
  foreach link $links {
    lappend parasitics $port_views/csa_port_$corner.spef u_port$link
  }
}
link_design $level
foreach {spef path} $parasitics {
  if {![file exists $spef]} {
    fail "no parasitics $spef"
  } elseif {$path eq ""} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}
check_parasitics

# CONSTRAINTS
# The receive and core clocks share no period, which the timer repeats on every search. Their
# crossings are bounded by the constraints.
suppress_msg 1010
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]

# TABLE
# Setup and hold slack are those of the constraints, which state the RX window and the TX offset
# tolerance at this level's pins. The offset runs from the late data to the late forwarded rise.
# The PHY margins take the constraints' paths with their output delays put back, so they keep the
# clock uncertainty and the common-path credit.
set phy_setup 3.0
set phy_hold 1.5
set offset [get_property [get_clocks core_clk] period]
set table [setting TABLE build/flat/link_table.$level.$corner.csv]
file mkdir [file dirname $table]
set csv [open $table w]
puts $csv "level,corner,signal,bit,setup_slack_ns,hold_slack_ns,offset_ns,phy_setup_ns,phy_hold_ns"
puts [format "\n%s %s\n%-12s %4s %8s %8s %8s %8s %8s" $level $corner signal bit setup hold offset "phy su" "phy hd"]

foreach link $links {
  set ports [bits rx_data$link*]
  foreach port $ports {
    set setup [worst_path max -from [get_ports $port]]
    set hold [worst_path min -from [get_ports $port]]
    if {$setup eq "" || $hold eq ""} {
      fail "$port has no capture path"
      continue
    }
    row $port [lindex $setup 0] [lindex $hold 0]
  }

  set period [get_property [get_clocks ltx_clk$link] period]
  set clock [get_property [sta::get_port_pin [get_ports tx_clk$link]] arrival_max_rise]
  lappend ports {*}[bits tx_data$link*]
  foreach port [bits tx_data$link*] {
    set setup [worst_path max -to [get_ports $port]]
    set hold [worst_path min -to [get_ports $port]]
    if {$setup eq "" || $hold eq ""} {
      fail "$port has no launch path"
      continue
    }
    lassign $setup setup_slack setup_delay
    lassign $hold hold_slack hold_delay
    set data [late_arrival [sta::get_port_pin [get_ports $port]]]
    row $port $setup_slack $hold_slack [expr {$offset + $clock - $data}] \
      [expr {$setup_slack + $setup_delay - $phy_setup}] \
      [expr {$period - $offset + $hold_slack + $hold_delay - $phy_hold}]
  }
  if {[llength $ports] != 40} {
    fail "link $link has [llength $ports] data pins, expected 40"
  }
}
close $csv

puts "\n$table"
if {[llength $misses]} {
  lassign [lindex [lsort -real -index 0 $misses] 0] value signal column
  fail [format "%d negative margins, worst %s %s %.3f ns" [llength $misses] $signal $column $value]
}
if {[llength $failures]} {
  puts "link table $level $corner: FAIL ([llength $failures])"
  exit 1
}
puts "link table $level $corner: PASS"
