# The partition's clock budgets of the specification, on its hand-off netlist and the flow's
# extraction, one corner a session: the receive tree (Timing budgets, RX: one balanced tree of 1.2
# to 1.8 ns insertion with at most 0.4 ns of skew), the data-minus-clock spread at its RX capture
# flops (below) and the core_clk insertion inside the partition (Other budgets: at most 1.5 ns of
# the flat 5.1 ns). Insertion and skew are read as the flat check
# reads them, from the late arrivals at the registers' rising clock pins; the mean core_clk
# arrival is that of the level above's tree, midway between early and late (clock_latency.txt).
# The insertion window and the core_clk mean hold at the slow corner, where the budgets are set;
# the receive tree's skew and the RX capture spread hold at both.
proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

proc fail {message} {
  puts "FAIL: $message"
  lappend ::failures $message
}

set corner [setting CORNER slow]
set failures {}
set corners [list $corner]
source flow/csa_port.cfg.tcl
source flow/kit.tcl

set views [setting PORT_VIEWS build/csa_port/views]
foreach file [list $views/csa_port.v $views/csa_port_$corner.spef] {
  if {![file exists $file]} {
    puts "FAIL: no $file"
    puts "clock budget $corner: FAIL"
    exit 1
  }
}
read_verilog $views/csa_port.v
link_design csa_port
read_spef $views/csa_port_$corner.spef
set ::clock_tree_built 1
read_sdc constraints/csa_port.func.sdc
set_propagated_clock [all_clocks]

# RECEIVE TREE
set limit_skew 0.4
set limit_low 1.2
set limit_high 1.8
set times {}
foreach pin [all_registers -rise_clock rx_clk -edge_triggered -clock_pins] {
  lappend times [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
}
set times [lsort -real -index 0 $times]
if {[llength $times] == 0} {
  fail "rx_clk reaches no register"
} else {
  lassign [lindex $times 0] early early_pin
  lassign [lindex $times end] late late_pin
  set skew [expr {$late - $early}]
  puts [format "rx_clk    insertion %.3f to %.3f ns (window %.1f to %.1f at slow)  skew %.3f ns (limit %.1f)  %d registers" \
    $early $late $limit_low $limit_high $skew $limit_skew [llength $times]]
  puts "          earliest $early_pin, latest $late_pin"
  # The spread of the arrivals, in 0.1 ns bins, shows where the skew lies.
  set bins {}
  foreach entry $times {
    dict incr bins [format "%.1f" [expr {floor([lindex $entry 0] * 10) / 10.0}]]
  }
  puts "          registers by arrival (ns): [join [lmap {bin count} $bins {format "%s:%d" $bin $count}] {, }]"
  if {$skew > $limit_skew} {
    fail [format "rx_clk skew %.3f ns over %.1f ns" $skew $limit_skew]
  }
  if {$corner eq "slow" && ($early < $limit_low || $late > $limit_high)} {
    fail [format "rx_clk insertion %.3f to %.3f ns outside %.1f to %.1f ns" $early $late $limit_low $limit_high]
  }
}

# CORE CLOCK INSERTION
set limit_mean 1.5
lassign [::clock_arrival::measure core_clk] name pins means
if {![dict exists $means $corner]} {
  fail "no core_clk register arrival"
} else {
  set mean [expr {[dict get $means $corner] * 1e9}]
  puts [format "core_clk  mean register arrival %.3f ns (limit %.1f at slow)  %d registers" $mean $limit_mean [dict size $pins]]
  if {$corner eq "slow" && $mean > $limit_mean} {
    fail [format "core_clk mean arrival %.3f ns over %.1f ns" $mean $limit_mean]
  }
}

# RX CAPTURE
# Data minus clock at the 20 capture flops, late arrivals from the rx_data pin and from the rx_clk
# pin, against the partition's share of the requirements' 0.6 ns per port (Timing budgets, RX: 0.1
# ns of clock skew among the capture flops and 0.4 ns of data mismatch; the other 0.1 ns is the
# top's wiring). It holds at both corners.
set limit_capture 0.5
set differences {}
foreach port [get_ports rx_data*] {
  set paths [find_timing_paths -from $port -path_delay max -group_path_count 2 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $paths] != 1} {
    fail "[get_full_name $port] reaches [llength $paths] flops"
    continue
  }
  set points [get_property [lindex $paths 0] points]
  set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  set flop [get_cells -of_objects [get_property [lindex $paths 0] endpoint]]
  set clock [get_property [get_pins -of_objects $flop -filter is_clock] arrival_max_rise]
  lappend differences [list [expr {$data - $clock}] [get_full_name $port] $data $clock]
}
if {[llength $differences] != 20} {
  fail "rx_data has [llength $differences] capture flops, expected 20"
} else {
  set differences [lsort -real -index 0 $differences]
  lassign [lindex $differences 0] low low_port
  lassign [lindex $differences end] high high_port
  set spread [expr {$high - $low}]
  puts [format "rx_data   data-clock %.3f ns (%s) to %.3f ns (%s), spread %.3f ns (limit %.1f)" \
    $low $low_port $high $high_port $spread $limit_capture]
  puts "          by bit (ns): [join [lmap entry [lsort -dictionary -index 1 $differences] {
    format "%s %.3f" [regsub {^rx_data\[(\d+)\]$} [lindex $entry 1] {\1}] [lindex $entry 0]}] {, }]"
  if {$spread > $limit_capture} {
    fail [format "rx_data data-clock spread %.3f ns over %.1f ns" $spread $limit_capture]
  }
}

puts ""
if {[llength $failures]} {
  puts "clock budget $corner: FAIL ([llength $failures])"
  exit 1
}
puts "clock budget $corner: PASS"
