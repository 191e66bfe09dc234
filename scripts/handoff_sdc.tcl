# ==========================================================================
# handoff_sdc.tcl
# Hand-off SDC of one mode and corner
# ==========================================================================

# The level is quinoa_lane unless SDC_LEVEL names the top. SDC_VIEW is the
# mode and the corner, joined by a dot (func.slow_1p08V_125C).
set root  [file dirname [file dirname [file normalize [info script]]]]
set level quinoa_lane
if {[info exists ::env(SDC_LEVEL)]} {
  set level $::env(SDC_LEVEL)
}
if {$level ni {quinoa_lane quinoa_mbe}} {
  error "no level $level"
}
source $root/flow/$level/setup.tcl

# Cell corners with the corner of the macro's view beside each
set view_corners {
  slow_1p08V_125C   slow_1p08V_125C
  typ_1p20V_25C     typ_1p20V_25C
  fast_1p32V_m40C   fast_1p32V_m55C
}

set view [flow_env SDC_VIEW ""]
if {![regexp {^(func|shift)\.(\S+)$} $view -> mode view_corner] || ![dict exists $view_corners $view_corner]} {
  error "SDC_VIEW '$view' is not MODE.CORNER with a mode of func or shift and one of [dict keys $view_corners]"
}
set handoff  [flow_env SDC_HANDOFF [file dirname $results]/handoff]
set database [flow_env SDC_DB $results/10_finish.odb]
set source   constraints/$design.$mode.sdc
set spef     [flow_env SDC_SPEF_STEM $results/parasitics/$design].$view_corner.spef
set output   [flow_env SDC_OUT $handoff/$design.$view.sdc]

# --------------------------------------------------------------------------
# Session of one corner
# --------------------------------------------------------------------------

# One corner a session, since with several loaded the clock tree's
# arrival mixes their delays.
flow_require_file $database "final database of $design"
read_db $database
read_liberty $platform/lib/sg13g2_stdcell_$view_corner.lib

# The lane's SRAM has views of its own corners, the top's lanes those of
# the cells.
set macro_corner $view_corner
if {$level eq "quinoa_lane"} {
  set macro_corner [dict get $view_corners $view_corner]
}
foreach macro $macros {
  set macro_lib $macro_libs/${macro}_$macro_corner.lib
  flow_require_file $macro_lib "timing view of $macro"
  read_liberty $macro_lib
}

# The parasitics go first, since a load set before them is timed wrongly
# until they are read again.
flow_require_file $spef "parasitics of $view_corner"
read_spef $spef
set ::clock_tree_built 1
read_constraints $root/$source
set_propagated_clock [all_clocks]

set written $results/$design.$view.sdc.raw
write_sdc -digits 6 $written
set handle [open $written r]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
file delete $written

# --------------------------------------------------------------------------
# Reference arrivals as numbers
# --------------------------------------------------------------------------

# Port delays that count from a register's clock pin become delays from
# the clock's ideal edge. The timer takes the late arrival at the pin for
# setup and the early one for hold, on inputs and outputs alike, and gives
# such a path no reconvergence credit, so the numbers time exactly the
# same. Inputs add the arrival, outputs subtract it.
set delay_pattern {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] (-min|-max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$}
set references {}
set groups     {}
set body       {}
set placed     0
set started    0
foreach line $lines {
  if {[string match "current_design *" $line]} {
    set started 1
  }
  if {!$started} {
    continue
  }
  if {[string first -reference_pin $line] < 0} {
    lappend body $line
    continue
  }
  if {![regexp $delay_pattern $line -> command delay clock side pin port]} {
    error "reference pin in a line that is not a rising-edge port delay: $line"
  }

  if {![dict exists $references $pin]} {
    set reference [get_pins $pin]
    set early [get_property $reference arrival_min_rise]
    set late  [get_property $reference arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "no clock arrival at $pin"
    }
    dict set references $pin [list $clock $early $late]
  }
  lassign [dict get $references $pin] clock early late
  set arrival [expr {$side eq "-max" ? $late : $early}]
  set sign    [expr {$command eq "set_input_delay" ? 1 : -1}]
  set value   [format %.6f [expr {$delay + $sign * $arrival}]]

  # Ports with the same delay share a line, where the first of them stood.
  set key [list $command $value $clock $side]
  dict lappend groups $key $port
  if {!$placed} {
    lappend body @delays
    set placed 1
  }
}

# --------------------------------------------------------------------------
# File
# --------------------------------------------------------------------------

proc delay_lines {groups} {
  set text {}
  dict for {key ports} $groups {
    lassign $key command value clock side
    set rows {}
    for {set i 0} {$i < [llength $ports]} {incr i 8} {
      lappend rows [join [lrange $ports $i [expr {$i + 7}]]]
    }
    lappend text "$command $value -clock \[get_clocks {$clock}\] $side -add_delay \[get_ports {[join $rows " \\\n    "]}\]"
  }
  return $text
}

set rule [string repeat = 74]
set text [list "# $rule" "# [file tail $output]" "# Hand-off constraints of $design, $mode mode, $view_corner" "# $rule" ""]
lappend text "# Generated by scripts/handoff_sdc.tcl from the files below. Any change" \
             "# belongs in those, not here." "#" \
             [format "#   %-12s %s" database $database] \
             [format "#   %-12s %s" constraints $source] \
             [format "#   %-12s %s" parasitics $spef] \
             "#" "# The parasitics are the open extraction of the final DEF by" \
             "# scripts/extract_parasitics.tcl, the same as the package's SPEF files." "#"
lappend text "# Port delays count from the clock's ideal edge at its port. Each is the" \
             "# budget of the constraints plus the clock's arrival at the port register" \
             "# nearest the mean arrival of the registers, at this corner. Input delays" \
             "# add the late arrival to -max and the early one to -min, output delays" \
             "# subtract them." "#"
lappend text [format "#   %-6s %-60s %10s %10s" clock "reference pin" "early ns" "late ns"]
dict for {pin arrivals} $references {
  lassign $arrivals clock early late
  lappend text [format "#   %-6s %-60s %10.6f %10.6f" $clock $pin $early $late]
}
if {[dict size $references] == 0} {
  lappend text "#   none: no port delay counts from a register"
}
lappend text ""
foreach line $body {
  if {$line eq "@delays"} {
    lappend text {*}[delay_lines $groups]
  } else {
    lappend text $line
  }
}

set handle [open $output.part w]
puts $handle [join $text \n]
close $handle
file rename -force $output.part $output
puts "hand-off sdc: $output, [dict size $references] reference pins, [llength [dict keys $groups]] delay groups"
