# END OF AN INCREMENTAL GLOBAL ROUTE
# An incremental global route that ends with congestion stops the session (GRT-0116), and which
# layouts do so depends on the machine: on one, the top's route stage stopped there after the
# repair at the global route, whose first global route had ended with no overflow at 11% usage.
# The incremental route now ends with the level's congestion iterations and keeps what congestion
# is left, which the report file then holds. Before detailed routing (full), the whole design is
# then routed globally again, which stops the session if that too ends congested. On a routed
# database a full global route would replace the guides of every routed net, so there the
# congestion is only reported and the detailed router routes the touched nets through it; its
# violations are the route's own report and sign-off's DRC.
proc end_incremental_route {report {on_congestion report}} {
  file delete $report
  global_route -end_incremental -congestion_iterations $::congestion_iterations -allow_congestion \
    -congestion_report_file $report
  if {![file exists $report] || [file size $report] == 0} {
    return
  }
  if {$on_congestion eq "full"} {
    puts "incremental global route: congestion left ($report), the design is routed globally again"
    global_route -congestion_iterations $::congestion_iterations -congestion_report_file $report -verbose
  } else {
    puts "WARNING: incremental global route: congestion left ($report), detailed routing goes on"
  }
}
