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

proc finish {} {
  puts ""
  if {[llength $::failures]} {
    puts "flat timing $::mode $::corner: FAIL ([llength $::failures])"
    exit 1
  }
  puts "flat timing $::mode $::corner: PASS"
  exit 0
}

# Late arrivals at the rising clock pins of the flops, from the clock edge at the top pin.
proc insertion {clock} {
  set times {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    lappend times [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
  lsort -real -index 0 $times
}

proc check_tree {clock limit_insertion limit_skew} {
  set times [insertion $clock]
  if {![llength $times]} {
    fail "$clock reaches no register"
    return
  }
  lassign [lindex $times 0] early early_pin
  lassign [lindex $times end] late late_pin
  puts [format "%-9s insertion %6.3f ns (limit %.1f)  skew %6.3f ns (limit %.1f)  %d registers" \
    $clock $late $limit_insertion [expr {$late - $early}] $limit_skew [llength $times]]
  puts "          earliest $early_pin, latest $late_pin"
  if {$late > $limit_insertion} {
    fail [format "%s insertion %.3f ns" $clock $late]
  }
  if {$late - $early > $limit_skew} {
    fail [format "%s skew %.3f ns" $clock [expr {$late - $early}]]
  }
}

set corner [setting CORNER slow]
set mode [setting MODE func]
set failures {}

# LIBRARIES
# The partitions are read as netlists, so their abstracts stay out.
set corners [list $corner]
source flow/csa_port.cfg.tcl
set port_srams $sram_masters
source flow/csa_top.cfg.tcl
set sram_masters [lsort -unique [concat $sram_masters $port_srams]]
set block_masters {}
source flow/kit.tcl

# NETLISTS
set top_views [setting TOP_VIEWS build/csa_top/views]
set port_views [setting PORT_VIEWS build/csa_port/views]
read_verilog $top_views/csa_top.v
read_verilog $port_views/csa_port.v
link_design csa_top
set partitions [get_cells -filter "ref_name == csa_port" *]
if {[llength $partitions] != 4} {
  fail "[llength $partitions] csa_port instances, expected 4"
}
foreach partition $partitions {
  if {![get_property $partition is_hierarchical]} {
    fail "[get_full_name $partition] has no netlist"
  }
}

# PARASITICS
set parasitics [list $top_views/csa_top_$corner.spef {}]
foreach partition $partitions {
  lappend parasitics $port_views/csa_port_$corner.spef [get_full_name $partition]
}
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
read_sdc constraints/csa_top.$mode.sdc
set_propagated_clock [all_clocks]

# The partitions bound their own crossings from core_clk into the receive domain, and the top's
# constraints have no such path, so the bound is restated here for the flat netlist.
if {$mode eq "func"} {
  foreach clock [get_clocks rx_clk*] {
    set_max_delay 9.0 -ignore_clock_latency -from [get_clocks core_clk] -to $clock
    set_false_path -hold -from [get_clocks core_clk] -to $clock
  }
}

# SLACK
puts "\n$mode $corner"
foreach side {max min} check {setup hold} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  puts [format "%-6s WNS %8.3f ns  TNS %10.3f ns" $check $wns $tns]
  if {$wns < 0} {
    fail [format "%s WNS %.3f ns" $check $wns]
  }
  # The worst paths, with the clock arrival at each end's register, show where a miss lies. The
  # paths' ends are read before any arrival, since a pin query drops the paths that were found.
  set ends {}
  foreach path [lrange [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] 0 4] {
    lappend ends [list [get_property $path slack] [get_property $path startpoint] [get_property $path endpoint]]
  }
  foreach entry $ends {
    lassign $entry slack start end
    set clocks {}
    foreach pin [list $start $end] {
      set cell [get_cells -quiet -of_objects $pin]
      set clock_pin [expr {[llength $cell] ? [get_pins -quiet -of_objects $cell -filter is_clock] : ""}]
      lappend clocks [expr {[llength $clock_pin] ? [format "%.3f" [get_property [lindex $clock_pin 0] arrival_max_rise]] : "port"}]
    }
    puts [format "  %-5s %8.3f ns  %s (clock %s) to %s (clock %s)" $check $slack \
      [get_full_name $start] [lindex $clocks 0] [get_full_name $end] [lindex $clocks 1]]
  }
}

# The clock and link figures are those of the functional clocks.
if {$mode ne "func"} {
  finish
}

# CLOCK INSERTION
# The flat limits of the requirements. The plan's tighter 0.4 ns for the receive tree is a build
# target inside the partition, and the README gives the figure against it.
puts ""
check_tree core_clk 5.1 0.8
foreach link {0 1 2 3} {
  check_tree rx_clk$link 2.7 0.5
}

# RX CAPTURE
# Data minus clock at each capture flop, both late and from the top pins.
set rx_spread_limit 0.6
foreach link {0 1 2 3} {
  puts "\nrx_data$link  bit  data (ns)  clock (ns)  data-clock (ns)  capture flop"
  set differences {}
  foreach port [bits rx_data$link*] {
    set paths [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 2 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $paths] != 1} {
      fail "$port reaches [llength $paths] flops"
      continue
    }
    set points [get_property [lindex $paths 0] points]
    set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    set flop [get_cells -of_objects [get_property [lindex $paths 0] endpoint]]
    set clock [get_property [get_pins -of_objects $flop -filter is_clock] arrival_max_rise]
    lappend differences [expr {$data - $clock}]
    puts [format "%13s %9.3f %11.3f %16.3f  %s" [regsub {^.*\[(\d+)\]$} $port {\1}] $data $clock \
      [expr {$data - $clock}] [get_full_name $flop]]
  }
  if {[llength $differences] != 20} {
    fail "rx_data$link has [llength $differences] capture flops, expected 20"
    continue
  }
  set spread [expr {[tcl::mathfunc::max {*}$differences] - [tcl::mathfunc::min {*}$differences]}]
  puts [format "rx_data%d data-clock %.3f to %.3f ns, spread %.3f ns (limit %.1f)" $link \
    [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences] $spread $rx_spread_limit]
  if {$spread > $rx_spread_limit} {
    fail [format "rx_data%d spread %.3f ns" $link $spread]
  }
}

# TX LAUNCH
# Late arrivals at the top pins from the launching core_clk edge. Both are timed against each
# other by the output delays, so this table is for reading only.
foreach link {0 1 2 3} {
  set clock [get_property [sta::get_port_pin [get_ports tx_clk$link]] arrival_max_rise]
  puts [format "\ntx_data%d  bit  data (ns)  data-tx_clk%d (ns), tx_clk%d rise at %.3f ns" $link $link $link $clock]
  set differences {}
  foreach port [bits tx_data$link*] {
    set pin [sta::get_port_pin [get_ports $port]]
    set data [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    lappend differences [expr {$data - $clock}]
    puts [format "%13s %9.3f %18.3f" [regsub {^.*\[(\d+)\]$} $port {\1}] $data [expr {$data - $clock}]]
  }
  puts [format "tx_data%d data-clock %.3f to %.3f ns" $link [tcl::mathfunc::min {*}$differences] \
    [tcl::mathfunc::max {*}$differences]]
}

finish
