# ==========================================================================
# endpoints.tcl
# Endpoint check once port delays follow the tree
# ==========================================================================

proc idle_input {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
    return 0
  }
  set net [$bterm getNet]
  return [expr {$net eq "NULL" || [llength [$net getITerms]] == 0}]
}

# With port delays given from a reference pin, the flow's timer lists input
# ports that drive nothing (reserved bits) as unconstrained endpoints, and
# the open timer that sign-off runs does not. Those ports are counted apart
# and every other finding fails as check_endpoints would.
proc check_tree_endpoints {} {
  set clean [with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock}]
  set faults {}
  set idle   0
  set section other
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^Warning: There are \d+ unconstrained endpoints} $line]} {
      set section endpoints
    } elseif {[regexp {^  (\S+)$} $line match name] && $section eq "endpoints" && [idle_input $name]} {
      incr idle
    } else {
      lappend faults [string trim $line]
    }
  }
  if {[llength $faults] > 0 || (!$clean && $idle == 0)} {
    flow_fail "unconstrained endpoints or unclocked registers" $faults
  }
  puts "endpoints: every one constrained, $idle input ports drive nothing"
}
