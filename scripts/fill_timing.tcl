# ==========================================================================
# fill_timing.tcl
# Timing and electrical limits with the metal fill extracted
# ==========================================================================

# FILL_STEP names the step: extract, view or time in an OpenROAD session
# of its own, or compare in tclsh. FILL_STATE is bare or filled.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "fill timing: $name is not set"
  }
  return $::env($name)
}

set root  [file dirname [file dirname [file normalize [info script]]]]
set step  [setting FILL_STEP]
set work  [setting FILL_WORK]

# ==========================================================================
# Comparison
# ==========================================================================

# Figures that every corner session writes
set figures {setup_ns hold_ns slew_ns slew_limit_ns slew_ratio slew_pin cap_ratio cap_pin
             slew_violations cap_violations fanout_violations wire_pf}
set levels  {quinoa_lane quinoa_mbe}
set corners {slow fast}

proc read_result {path} {
  if {![file isfile $path]} {
    error "no result $path"
  }
  set handle [open $path]
  set result {}
  while {[gets $handle line] >= 0} {
    if {![regexp {^(\w+)\s+(\S+)(\s.*)?$} $line match key value]} {
      close $handle
      error "$path: unparsed line '$line'"
    }
    dict set result $key $value
  }
  close $handle
  return $result
}

if {$step eq "compare"} {
  set judged [expr {[info exists ::env(FILL_LEVELS)] ? $::env(FILL_LEVELS) : $levels}]
  foreach level $judged {
    if {$level ni $levels} {
      error "fill timing: unknown level $level"
    }
  }
  set faults  0
  set results {}
  set row "%-12s %-5s %-7s %9s %9s %9s %9s %9s %9s"
  puts [format $row level corner state "setup ns" "hold ns" "slew ns" "slew/lim" "cap/lim" "wire pF"]
  foreach level $judged {
    foreach corner $corners {
      foreach state {bare filled} {
        set path $work/$level.$state.$corner.result
        if {[catch {read_result $path} result]} {
          puts "FAIL $level $corner $state: $result"
          incr faults
          continue
        }
        set missing [lmap key $figures {expr {[dict exists $result $key] ? [continue] : $key}}]
        if {[llength $missing] > 0} {
          puts "FAIL $level $corner $state: $path lacks [join $missing {, }]"
          incr faults
          continue
        }
        dict set results $level $corner $state $result
        puts [format $row $level $corner $state \
          [format %+.3f [dict get $result setup_ns]] [format %+.3f [dict get $result hold_ns]] \
          [format %.3f [dict get $result slew_ns]] [format %.3f [dict get $result slew_ratio]] \
          [format %.3f [dict get $result cap_ratio]] [format %.2f [dict get $result wire_pf]]]
      }
    }
  }

  foreach level $judged {
    foreach corner $corners {
      if {![dict exists $results $level $corner bare] || ![dict exists $results $level $corner filled]} {
        continue
      }
      set bare   [dict get $results $level $corner bare]
      set filled [dict get $results $level $corner filled]
      set place  "$level $corner"

      # The fill must have reached the extraction.
      if {[dict get $filled wire_pf] <= [dict get $bare wire_pf]} {
        puts "FAIL $place: wire capacitance [dict get $filled wire_pf] pF with fill, [dict get $bare wire_pf] pF without"
        incr faults
      }

      set broken {}
      foreach {key text} {setup_ns setup hold_ns hold} {
        if {[dict get $filled $key] < 0.0} {
          lappend broken "$text [format %+.3f [dict get $filled $key]] ns"
        }
      }
      foreach {key text} {slew_violations slew cap_violations capacitance fanout_violations fanout} {
        if {[dict get $filled $key] > 0} {
          lappend broken "[dict get $filled $key] $text violations"
        }
      }
      set change [format "setup %+.3f, hold %+.3f, slew %+.3f ns, capacitance ratio %+.3f" \
        [expr {[dict get $filled setup_ns] - [dict get $bare setup_ns]}] \
        [expr {[dict get $filled hold_ns] - [dict get $bare hold_ns]}] \
        [expr {[dict get $filled slew_ns] - [dict get $bare slew_ns]}] \
        [expr {[dict get $filled cap_ratio] - [dict get $bare cap_ratio]}]]
      if {[llength $broken] > 0} {
        puts "FAIL $place with fill: [join $broken {, }] ($change)"
        incr faults
      } else {
        puts "pass $place with fill: limits hold, worst slew [dict get $filled slew_ns] ns at [dict get $filled slew_pin] ($change)"
      }
    }
  }

  if {$faults > 0} {
    puts "fill timing check failed: $faults faults, results in $work"
    exit 1
  }
  puts "fill timing check passed: [join $judged { and }] at both corners, results in $work"
  exit 0
}

# ==========================================================================
# Design
# ==========================================================================

set level [setting FILL_LEVEL]
set state [setting FILL_STATE]
if {$level ni $levels} {
  error "fill timing: unknown level $level"
}
if {$state ni {bare filled}} {
  error "fill timing: unknown state $state, expected bare or filled"
}
source $root/flow/$level/setup.tcl
source $root/flow/common/corners.tcl
source $root/scripts/check_common.tcl

set def [setting FILL_DEF]
flow_require_file $def "final $level"
file mkdir $work
read_level_lefs $level
read_def $def
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set stem  $work/$level.$state

# ==========================================================================
# Extraction
# ==========================================================================

if {$step eq "extract"} {

  # ------------------------------------------------------------------------
  # Fill boxes
  # ------------------------------------------------------------------------

  # The extractor leaves the database's fill objects out (run 13), so the
  # boxes go in as wires of the ground net instead, the usual conservative
  # model of floating fill. This session saves no database.
  if {$state eq "filled"} {
    set boxes_file [setting FILL_BOXES]
    flow_require_file $boxes_file "fill boxes"
    set handle [open $boxes_file]
    gets $handle header
    if {$header ne "units [$block getDefUnits]"} {
      error "fill timing: $boxes_file starts with '$header', the DEF has [$block getDefUnits] units a micron"
    }
    set ground [$block findNet $ground_net]
    set wire   [odb::dbSWire_create $ground ROUTED]
    set die    [$block getDieArea]
    set layers {}
    set count  0
    while {[gets $handle line] >= 0} {
      if {[llength $line] != 5} {
        error "fill timing: unparsed line '$line' in $boxes_file"
      }
      lassign $line name x1 y1 x2 y2
      if {![dict exists $layers $name]} {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          error "fill timing: $name in $boxes_file is no routing layer"
        }
        dict set layers $name $layer
      }
      if {$x1 < [$die xMin] || $y1 < [$die yMin] || $x2 > [$die xMax] || $y2 > [$die yMax]} {
        error "fill timing: box $line lies outside the die"
      }
      odb::dbSBox_create $wire [dict get $layers $name] $x1 $y1 $x2 $y2 NONE
      incr count
    }
    close $handle
    if {$count == 0} {
      error "fill timing: no fill boxes in $boxes_file"
    }
    puts "fill: $count boxes on [join [dict keys $layers] {, }] as $ground_net wires"
  }

  # ------------------------------------------------------------------------
  # Parasitics by corner
  # ------------------------------------------------------------------------

  set start [clock seconds]
  write_corner_spefs $platform/IHP_rcx_patterns.rules $stem {slow 1.12 fast 0.88}

  # Total wire capacitance of the nominal extraction
  set handle [open $stem.nominal.spef]
  set unit  {}
  set total 0.0
  set nets  0
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line match value name]} {
      set unit [expr {$value * [dict get {PF 1.0 FF 1e-3} [string toupper $name]]}]
    } elseif {[regexp {^\*D_NET\s+\S+\s+(\S+)} $line match cap]} {
      set total [expr {$total + $cap}]
      incr nets
    }
  }
  close $handle
  if {$unit eq "" || $nets == 0} {
    error "fill timing: $stem.nominal.spef has no unit or no nets"
  }
  set handle [open $stem.wire w]
  puts $handle [format "wire_nominal_pf %.4f" [expr {$total * $unit}]]
  close $handle
  puts [format "extraction %s %s: %d nets, %.2f pF of wire at nominal, %d s" \
    $level $state $nets [expr {$total * $unit}] [expr {[clock seconds] - $start}]]
  exit 0
}

# ==========================================================================
# Corner session
# ==========================================================================

set corner [setting FILL_CORNER]
if {![dict exists $timing_corners $corner]} {
  error "fill timing: unknown corner $corner, expected [join [dict keys $timing_corners] { or }]"
}
lassign [dict get $timing_corners $corner] cell_corner macro_corner
set spef $stem.$corner.spef
flow_require_file $spef "parasitics of $level $state at $corner"

# Lane views come from this check's own lane sessions, so that the top's
# figures with and without fill differ in the fill alone.
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
if {$level eq "quinoa_lane"} {
  set macro_lib $macro_libs/${sram_master}_$macro_corner.lib
} else {
  set macro_lib $work/quinoa_lane.$state.$cell_corner.lib
}
flow_require_file $macro_lib "timing view of [lindex $macros 0]"
read_liberty $macro_lib

# --------------------------------------------------------------------------
# Lane timing view
# --------------------------------------------------------------------------

# As the hand-off views are written: constraints first without their
# driving cells, then the parasitics.
if {$step eq "view"} {
  if {$level ne "quinoa_lane"} {
    error "fill timing: only the lane has a timing view"
  }
  set ::clock_tree_built 1
  read_constraints $constraints {set_driving_cell}
  set_propagated_clock [all_clocks]
  read_spef $spef
  set lib $work/quinoa_lane.$state.$cell_corner.lib
  write_timing_model -library_name quinoa_lane_$cell_corner -cell_name quinoa_lane $lib
  flow_require_file $lib "timing view"
  puts "timing view: $lib"
  exit 0
}

if {$step ne "time"} {
  error "fill timing: unknown step $step, expected extract, view, time or compare"
}

# --------------------------------------------------------------------------
# Timing as sign-off reads it
# --------------------------------------------------------------------------

# Parasitics first, so that the port budgets count from the extracted
# clock arrival.
read_spef $spef
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

proc worst_slack {side} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "fill timing: no $side paths"
  }
  return [get_property [lindex $paths 0] slack]
}

set setup [worst_slack max]
set hold  [worst_slack min]
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $stem.$corner.setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $stem.$corner.hold.rpt

# --------------------------------------------------------------------------
# Slew and capacitance
# --------------------------------------------------------------------------

# Every pin's value against its limit, worst ratio first. Each report
# line is pin, limit, value, slack and a verdict.
proc worst_ratio {kind path} {
  report_check_types -$kind -max_count 10000000 -digits 4 -no_line_splits > $path
  set handle [open $path]
  set text [read $handle]
  close $handle
  set worst {}
  set rows 0
  set violations 0
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+\((MET|VIOLATED)\)$} $line match pin limit value slack verdict]} {
      incr rows
      incr violations [expr {$verdict eq "VIOLATED"}]
      if {$limit > 0 && ($worst eq "" || $value / $limit > [lindex $worst 0])} {
        set worst [list [expr {$value / $limit}] $pin $value $limit]
      }
    }
  }
  if {$rows == 0} {
    error "fill timing: no pin in the $kind report, see $path"
  }
  return [concat $worst $violations]
}

lassign [worst_ratio max_slew $stem.$corner.slew.rpt] slew_ratio slew_pin slew slew_limit slew_violations
lassign [worst_ratio max_capacitance $stem.$corner.capacitance.rpt] cap_ratio cap_pin cap cap_limit cap_violations
lassign [worst_ratio max_fanout $stem.$corner.fanout.rpt] fanout_ratio fanout_pin fanout fanout_limit fanout_violations

set wire_file $stem.wire
flow_require_file $wire_file "wire capacitance of the extraction"
set handle [open $wire_file]
regexp {^wire_nominal_pf\s+(\S+)} [gets $handle] match wire_nominal
close $handle
set wire_scale [dict get {slow 1.12 fast 0.88} $corner]

set result [open $stem.$corner.result w]
puts $result [format "setup_ns %.4f" $setup]
puts $result [format "hold_ns %.4f" $hold]
puts $result [format "slew_ns %.4f" $slew]
puts $result [format "slew_limit_ns %.4f" $slew_limit]
puts $result [format "slew_ratio %.4f" $slew_ratio]
puts $result "slew_pin $slew_pin"
puts $result [format "cap_ratio %.4f" $cap_ratio]
puts $result "cap_pin $cap_pin"
puts $result "slew_violations $slew_violations"
puts $result "cap_violations $cap_violations"
puts $result "fanout_violations $fanout_violations"
puts $result [format "wire_pf %.4f" [expr {$wire_nominal * $wire_scale}]]
close $result
puts [format "timing %s %s %s: setup %+.3f ns, hold %+.3f ns, slew %.3f ns at %s, capacitance %.3f of its limit at %s" \
  $level $state $corner $setup $hold $slew $slew_pin $cap_ratio $cap_pin]
