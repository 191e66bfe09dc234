# ==========================================================================
# routes.tcl
# Router markers of a routed design
# ==========================================================================

# The design rule check of the router, run afresh over the whole design.
# Returns the count of markers that it writes to the report.
proc count_route_markers {report} {
  file mkdir [file dirname $report]
  drt::check_drc -output_file $report
  flow_require_file $report "router check report"
  set handle [open $report]
  set count 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*violation type:} $line]} {
      incr count
    }
  }
  close $handle
  return $count
}

# Gcell edges that the global route left over their adjusted capacity.
# The router writes the report only when there are some, so any earlier
# copy is removed first.
proc route_with_congestion_count {report args} {
  file delete $report
  global_route {*}$args -congestion_report_file $report
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}
