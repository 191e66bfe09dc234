# ==========================================================================
# overflow.tcl
# Gate on the global route's congestion report
# ==========================================================================

# Largest overflow of any gcell edge in tracks, from the router's
# congestion report, which lists only edges over their capacity.
proc worst_edge_overflow {report} {
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report]
  set worst 0
  foreach {match tracks} [regexp -all -inline {congestion:(\d+)} [read $handle]] {
    set worst [expr {max($worst, $tracks)}]
  }
  close $handle
  return $worst
}

# Stops the run where the route overflows on more edges than allowed, or by
# more than one track on any edge.
proc check_route_overflow {report edges allowed stage} {
  set worst [worst_edge_overflow $report]
  if {$edges > $allowed || $worst > 1} {
    error "the global route overflows on $edges gcell edges by up to $worst tracks\
      ($allowed edges of one track allowed), see $report"
  }
  if {$edges > 0} {
    puts "overflow $stage: $edges gcell edges one track over, within the $allowed allowed"
  }
}
