source flow/$::env(LEVEL).cfg.tcl
source flow/kit.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/place.odb"}]
read_db $database
read_sdc $func_sdc

set failures 0
set block [ord::get_db_block]

# ASYNCHRONOUS RESET
# rx_rst_n is bounded by its set_max_delay alone, which check_setup lists as a missing input delay
# and an unconstrained endpoint. The bound is checked here, and a zero input delay then takes the
# port off those lists without changing the bound.
foreach port [get_ports -quiet rx_rst_n] {
  if {[llength [find_timing_paths -from $port -path_delay max]] == 0} {
    puts "FAIL [get_name $port] has no set_max_delay"
    incr failures
  }
  set_input_delay 0.0 -clock rx_clk $port
}

# CONSTRAINTS
# check_setup lists each gap under a warning; the make rule reads the lists from the log. The
# forwarded clocks are generated clocks on their ports and end no timing path.
check_setup -verbose -no_clock -unconstrained_endpoints -generated_clocks -loops

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
    puts "FAIL macro [$inst getName] is not placed"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL macro [$inst getName] lies outside the core"
    incr failures
  }
  if {[$inst getOrient] ni {R0 MX}} {
    puts "FAIL macro [$inst getName] has orientation [$inst getOrient]"
    incr failures
  }
}
set count [llength $macros]
for {set i 0} {$i < $count} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      puts "FAIL macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      incr failures
    }
  }
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      puts "FAIL [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      incr failures
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "FAIL power grid $net: $message"
    incr failures
  }
}

puts "check_place: $failures failures"
if {$failures > 0} {
  exit 1
}
