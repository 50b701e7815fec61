# SCAN CHAIN ENDS
# A chain's first register, and the last where the chain ends at a scan output, is a port register
# in func, since the scan data pins keep their budgets there, and sign-off holds port registers
# within 0.5 ns of their clock's mean register arrival. Stitched by location, a chain can start or
# end on a register behind clock gates: in top run 19 five chain ends in the replay engine, behind
# two gates each, came 0.51 to 0.59 ns after the mean of core_clk. An end later or earlier than the
# mean by more than the aim changes places with the register among the chain's scan_end_reach
# nearest it whose arrival is nearest the mean, when that is nearer by scan_end_gain at least. The
# three scan data pins involved swap their nets, so any buffer on a scan net stays where it is.
# Synchronizer stages are left where the chain builder put them.
#
# The tree stage swaps on the placement's estimate (scan_end_aim), and the ECO again on the
# extraction of the routed database (eco_scan_end_aim), ahead of its repair, which then repairs
# hold on the new scan paths: in top run 22 the tree stage's choice for chain 9's head,
# u_stage.g_ingress[1].u_ingress.buffer[0][11] at +0.027 ns, came 0.758 ns after the mean once
# routed, on a clock net that routes round the bank block, and sign-off read 0.607 ns.
# The sinks of a scan net through buffers, and through the hold repair's delay cells on the routed
# database.
proc scan_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[scan_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend sinks $bterm
  }
  return $sinks
}

# The sink that a chain's last scan output feeds: the scan output port, or the buffer in front of it.
proc port_sink {port} {
  set net [$port getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] findITerm A]
    }
  }
  return $port
}

proc connect_sink {sink net} {
  $sink disconnect
  $sink connect $net
}

proc sync_stage {inst} {
  regexp {(stage|_s|_sync)[12](\\\[\d+\\\])?$} [regsub {\$.*$} [$inst getName] {}]
}

proc swap_scan_ends {label aim} {
  global block scan_end_gain scan_end_reach
  set chain_latencies {}
  set chain_means {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[string match ltx_clk* $name]} continue
    lassign [::clock_arrival::measure $name] measured pins means
    if {![dict size $means]} continue
    dict set chain_means $name [dict get $means slow]
    dict for {pin corners} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "" || $iterm eq "NULL"} continue
      dict set chain_latencies [$iterm getInst] [list $name [dict get $corners slow]]
    }
  }

  set swapped 0
  foreach port [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> index]} continue
    # the chain's registers in order, up to a sink that is not a top scan register
    set chain {}
    set net [$port getNet]
    while 1 {
      set scd {}
      foreach sink [scan_sinks $net] {
        if {![catch {$sink getMTerm} mterm] && [$mterm getName] eq "SCD"} {
          lappend scd $sink
        }
      }
      if {[llength $scd] != 1} break
      set inst [[lindex $scd 0] getInst]
      if {[lsearch -exact $chain $inst] >= 0} {
        error "scan chain $index loops at [$inst getName]"
      }
      lappend chain $inst
      set net [[$inst findITerm Q] getNet]
      if {$net eq "NULL"} {
        error "scan chain $index: [$inst getName] has no Q net"
      }
    }
    if {[llength $chain] < 3} continue
    set output_port [$block findBTerm "scan_out\[$index\]"]
    set to_port [expr {[[[lindex $chain end] findITerm Q] getNet] eq [$output_port getNet] || [lsearch -exact [scan_sinks [[[lindex $chain end] findITerm Q] getNet]] $output_port] >= 0}]
    foreach side [expr {$to_port ? {head tail} : {head}}] {
      set end [expr {$side eq "head" ? [lindex $chain 0] : [lindex $chain end]}]
      if {![dict exists $chain_latencies $end]} continue
      lassign [dict get $chain_latencies $end] clock latency
      set mean [dict get $chain_means $clock]
      set off [expr {abs($latency - $mean)}]
      if {$off <= $aim} continue
      set count [llength $chain]
      set range [expr {$side eq "head" ? [list 1 [expr {min($scan_end_reach, $count - 2)}]] : [list [expr {max(1, $count - 1 - $scan_end_reach)}] [expr {$count - 2}]]}]
      set best -1
      set best_off $off
      for {set k [lindex $range 0]} {$k <= [lindex $range 1]} {incr k} {
        set inst [lindex $chain $k]
        if {[sync_stage $inst] || [sync_stage [lindex $chain [expr {$k - 1}]]] || [sync_stage [lindex $chain [expr {$k + 1}]]]} continue
        if {![dict exists $chain_latencies $inst]} continue
        set candidate [expr {abs([lindex [dict get $chain_latencies $inst] 1] - $mean)}]
        if {$candidate < $best_off} {
          set best $k
          set best_off $candidate
        }
      }
      if {$best < 0 || $off - $best_off < $scan_end_gain} {
        puts [format "scan ends ($label): chain %s %s %s at %+.3f ns from the mean, no better register" $index $side [$end getName] [expr {($latency - $mean) * 1e9}]]
        continue
      }
      set mover [lindex $chain $best]
      set before [lindex $chain [expr {$best - 1}]]
      set after [lindex $chain [expr {$best + 1}]]
      set mover_in [[$mover findITerm SCD] getNet]
      set after_in [[$after findITerm SCD] getNet]
      if {$side eq "head"} {
        # C, F, ..., P, N: C takes the chain's input, F the net that fed N, N the net that fed C
        set first_in [[$end findITerm SCD] getNet]
        connect_sink [$mover findITerm SCD] $first_in
        connect_sink [$end findITerm SCD] $after_in
        connect_sink [$after findITerm SCD] $mover_in
        set chain [linsert [lreplace $chain $best $best] 0 $mover]
      } else {
        # ..., P, N, ..., L, C: N takes the net that fed C, C the net that fed the port, the port
        # the net that fed N
        set sink [port_sink $output_port]
        set out_in [$sink getNet]
        connect_sink [$after findITerm SCD] $mover_in
        connect_sink [$mover findITerm SCD] $out_in
        connect_sink $sink $after_in
        set chain [linsert [lreplace $chain $best $best] end $mover]
      }
      puts [format "scan ends ($label): chain %s %s %s at %+.3f ns from the mean, %s takes its place at %+.3f ns" $index $side \
        [$end getName] [expr {($latency - $mean) * 1e9}] [$mover getName] \
        [expr {([lindex [dict get $chain_latencies $mover] 1] - $mean) * 1e9}]]
      incr swapped
    }
  }
  puts "scan ends ($label): $swapped chain ends moved"
    return $swapped
}
