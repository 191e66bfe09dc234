# ==========================================================================
# check_handoff_sdc_session.tcl
# One timing session of the hand-off SDC check
# ==========================================================================

# One session a mode and corner. The caller sets level, mode, corner,
# handoff, signoff_run, liberty, tolerance_ns and report before sourcing
# this file, since the session's environment is empty.
set faults 0
proc fault {group text} {
  incr ::faults
  puts "FAIL $group: $text"
}

proc finish {} {
  if {$::faults > 0} {
    puts "hand-off sdc session FAILED: $::faults faults, $::level $::mode $::corner"
    exit 1
  }
  puts "hand-off sdc session passed: $::level $::mode $::corner"
  exit 0
}

# A session that reaches the sign-off command's clock arrival procedures
# would read an SDC that still needs them, so they must be out of reach.
if {[auto_execok signoff] ne "" || [info exists ::env(SIGNOFF_HOME)]} {
  fault session "the sign-off command is reachable: PATH is $::env(PATH)"
  finish
}

set timing_dir $signoff_run/timing/$mode/$corner
set facts      $timing_dir/sta.tsv
set spef       $handoff/$level.$corner.spef
set sdc        $handoff/$level.$mode.$corner.sdc
set netlist    $handoff/$level.v
foreach {path what} [list $facts "sign-off's timing facts" $spef "hand-off parasitics" \
                          $sdc "hand-off SDC" $netlist "hand-off netlist"] {
  if {![file isfile $path]} {
    fault files "$what not found: $path"
  }
}
foreach lib $liberty {
  if {![file isfile $lib]} {
    fault files "Liberty not found: $lib"
  }
}
if {$faults > 0} {
  finish
}

# ==========================================================================
# Sign-off's slacks
# ==========================================================================

# Each slack row holds the worst path to one endpoint, its check and its
# start point.
# A port slack is a row that ends at an output port or starts at an input
# port. Every port and slack row must parse.
set directions {}
set signoff_rows {}
set signoff_checks {}
set handle [open $facts r]
set number 0
while {[gets $handle line] >= 0} {
  incr number
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    port {
      if {[llength $fields] < 3 || [lindex $fields 2] ni {input output inout}} {
        fault facts "$facts, line $number: not a port row"
        continue
      }
      dict set directions [lindex $fields 1] [lindex $fields 2]
    }
    slack {
      lassign $fields - side check flag slack endpoint start
      if {[llength $fields] != 7 || $side ni {max min} || ![string is double -strict $slack] ||
          $endpoint eq "" || $start eq ""} {
        fault facts "$facts, line $number: not a slack row"
        continue
      }
      lappend signoff_rows [list $side $endpoint $start $slack]
      dict set signoff_checks $side,$check,$endpoint $slack
    }
  }
}
close $handle
if {[dict size $directions] == 0 || [llength $signoff_rows] == 0} {
  fault facts "$facts holds no port rows or no slack rows"
  finish
}

proc port_rows {rows directions} {
  set found {}
  foreach row $rows {
    lassign $row side endpoint start slack
    if {[dict exists $directions $endpoint] && [dict get $directions $endpoint] eq "output"} {
      lappend found [list $endpoint $side $endpoint $start $slack]
    } elseif {[dict exists $directions $start] && [dict get $directions $start] eq "input"} {
      lappend found [list $start $side $endpoint $start $slack]
    }
  }
  return $found
}
set signoff_ports [port_rows $signoff_rows $directions]

# ==========================================================================
# Hand-off session
# ==========================================================================

# The sign-off session's analysis settings, then the hand-off SDC alone
set failed [catch {
  foreach lib $liberty {
    read_liberty $lib
  }
  read_verilog $netlist
  link_design $level
  read_spef $spef
  read_sdc $sdc
  set_operating_conditions -analysis_type on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
} message]
if {$failed} {
  fault session "reading the hand-off views: $message"
  finish
}

# Worst path to every endpoint, as sign-off lists them, with the check
# and the capturing clock that make its path group
set handoff_rows {}
set handoff_checks {}
set worst {}
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000000] {
    set endpoint [get_full_name [get_property $end endpoint]]
    set start    [get_full_name [get_property $end startpoint]]
    set slack    [get_property $end slack]
    set clock    [get_property $end endpoint_clock]
    set group    "[$end check_role] [expr {$clock eq {} ? {unclocked} : [get_name $clock]}]"
    lappend handoff_rows [list $side $endpoint $start $slack]
    dict set worst $side,$endpoint [list $start $slack]
    dict set handoff_checks $side,[$end check_role],$endpoint [list $slack $group]
  }
}
set handoff_ports [port_rows $handoff_rows $directions]

# ==========================================================================
# Comparison
# ==========================================================================

# Where the worst path to an endpoint starts at another point here, the
# path from sign-off's port is timed alone.
proc port_slack {side endpoint start} {
  if {[dict exists $::worst $side,$endpoint]} {
    lassign [dict get $::worst $side,$endpoint] worst_start slack
    if {$worst_start eq $start} {
      return $slack
    }
  }
  set ends [find_timing_paths -path_delay $side -from [get_ports $start] -to [get_pins $endpoint]]
  if {[llength $ends] == 0} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

set compared {}
set rows 0
set worst_difference 0.0
set worst_row {}
set report_handle [open $report w]
puts $report_handle [join {port side endpoint start signoff_ns handoff_ns difference_ps} \t]
foreach row $signoff_ports {
  lassign $row port side endpoint start signoff_slack
  if {[dict exists $directions $endpoint] && [dict get $directions $endpoint] eq "output"} {
    set slack ""
    if {[dict exists $worst $side,$endpoint]} {
      set slack [lindex [dict get $worst $side,$endpoint] 1]
    }
  } else {
    set slack [port_slack $side $endpoint $start]
  }
  if {![string is double -strict $slack]} {
    fault missing "$port: no $side path from $start to $endpoint with the hand-off SDC"
    continue
  }
  set difference [expr {$slack - $signoff_slack}]
  puts $report_handle [join [list $port $side $endpoint $start $signoff_slack $slack [format %.3f [expr {$difference * 1000}]]] \t]
  incr rows
  dict set compared $port 1
  if {abs($difference) > abs($worst_difference) || $worst_row eq ""} {
    set worst_difference $difference
    set worst_row [list $port $side $endpoint]
  }
  if {abs($difference) > $tolerance_ns} {
    fault slack [format "%s %s at %s: %.6f ns here, %.6f ns in sign-off, %.1f ps apart" \
                   $port $side $endpoint $slack $signoff_slack [expr {$difference * 1000}]]
  }
}
close $report_handle

# Ports timed on one side alone
set ports_here {}
foreach row $handoff_ports {
  dict set ports_here [lindex $row 0] 1
}
set ports_there {}
foreach row $signoff_ports {
  dict set ports_there [lindex $row 0] 1
}
foreach port [lsort [dict keys $ports_there]] {
  if {![dict exists $ports_here $port]} {
    fault ports "$port has a port slack in sign-off and none with the hand-off SDC"
  }
}
foreach port [lsort [dict keys $ports_here]] {
  if {![dict exists $ports_there $port]} {
    fault ports "$port has a port slack with the hand-off SDC and none in sign-off"
  }
}
if {$rows == 0} {
  fault slack "no port slack compared"
}

# ==========================================================================
# Path groups
# ==========================================================================

# Every endpoint that sign-off times must be timed here with the same
# check, and the worst slack of each group (check and capturing clock),
# internal paths included, must agree within the tolerance.
set group_worst {}
set endpoint_difference 0.0
set endpoint_row {}
dict for {key signoff_slack} $signoff_checks {
  if {![dict exists $handoff_checks $key]} {
    fault endpoints "[string map {, { }} $key]: timed in sign-off, not with the hand-off views"
    continue
  }
  lassign [dict get $handoff_checks $key] slack group
  set side [lindex [split $key ,] 0]
  set name "$side $group"
  if {![dict exists $group_worst $name]} {
    dict set group_worst $name [list $signoff_slack $slack 0]
  }
  lassign [dict get $group_worst $name] worst_signoff worst_handoff count
  dict set group_worst $name [list [expr {min($worst_signoff, $signoff_slack)}] [expr {min($worst_handoff, $slack)}] \
                                 [incr count]]
  set difference [expr {$slack - $signoff_slack}]
  if {abs($difference) > abs($endpoint_difference) || $endpoint_row eq ""} {
    set endpoint_difference $difference
    set endpoint_row [string map {, { }} $key]
  }
}
foreach key [dict keys $handoff_checks] {
  if {![dict exists $signoff_checks $key]} {
    fault endpoints "[string map {, { }} $key]: timed with the hand-off views, not in sign-off"
  }
}

set group_handle [open [file rootname $report].groups.tsv w]
puts $group_handle [join {side group endpoints signoff_ns handoff_ns difference_ps} \t]
set group_difference 0.0
set group_row {}
dict for {name values} $group_worst {
  lassign $values worst_signoff worst_handoff count
  set difference [expr {$worst_handoff - $worst_signoff}]
  puts $group_handle [join [list [lindex $name 0] [lrange $name 1 end] $count $worst_signoff $worst_handoff \
                              [format %.3f [expr {$difference * 1000}]]] \t]
  if {abs($difference) > abs($group_difference) || $group_row eq ""} {
    set group_difference $difference
    set group_row $name
  }
  if {abs($difference) > $tolerance_ns} {
    fault group [format "%s: worst slack %.6f ns here, %.6f ns in sign-off, %.1f ps apart" \
                   $name $worst_handoff $worst_signoff [expr {$difference * 1000}]]
  }
}
close $group_handle
if {[dict size $group_worst] == 0} {
  fault group "no path group compared"
}

set inputs  [llength [lmap port [dict keys $compared] {expr {[dict get $directions $port] eq "input" ? $port : [continue]}}]]
set outputs [expr {[dict size $compared] - $inputs}]
puts [format "compared %s %s %s: %d ports (%d inputs, %d outputs), %d slacks, worst difference %+.1f ps (%s %s at %s)" \
        $level $mode $corner [dict size $compared] $inputs $outputs $rows [expr {$worst_difference * 1000}] {*}$worst_row]
puts [format "groups %s %s %s: %d groups, %d endpoints, worst group difference %+.1f ps (%s), worst endpoint difference %+.1f ps (%s)" \
        $level $mode $corner [dict size $group_worst] [dict size $signoff_checks] [expr {$group_difference * 1000}] \
        $group_row [expr {$endpoint_difference * 1000}] $endpoint_row]
dict for {name values} $group_worst {
  lassign $values worst_signoff worst_handoff count
  puts [format "group %s %s %s: %-22s %6d endpoints, sign-off %+.4f ns, hand-off %+.4f ns" \
          $level $mode $corner $name $count $worst_signoff $worst_handoff]
}
finish
