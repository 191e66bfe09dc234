# ==========================================================================
# check_handoff_sdc.tcl
# Hand-off views' slacks against sign-off's
# ==========================================================================

# tclsh scripts/check_handoff_sdc.tcl WORK sta PROGRAM cells FOLDER
#   sram NAME lane {HANDOFF RUN} top {HANDOFF RUN} lane_views FOLDER
#   [modes M] [corners C] [tolerance_ps PS]

set work     [lindex $argv 0]
set settings [dict create modes {func shift} corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} tolerance_ps 5.0]
set settings [dict merge $settings [lrange $argv 1 end]]
foreach key {sta cells sram lane top lane_views} {
  if {![dict exists $settings $key]} {
    puts stderr "check_handoff_sdc.tcl: no $key given"
    exit 2
  }
}
dict with settings {}
if {$work eq "" || ![string is double -strict $tolerance_ps] || $tolerance_ps <= 0} {
  puts stderr "check_handoff_sdc.tcl: no work folder, or tolerance '$tolerance_ps' is not a time in ps"
  exit 2
}
set session_script [file join [file dirname [file normalize [info script]]] check_handoff_sdc_session.tcl]
file mkdir $work

# The SRAM's fast view is characterized at -55 C, the cells' at -40 C.
set sram_corners {
  slow_1p08V_125C  slow_1p08V_125C
  typ_1p20V_25C    typ_1p20V_25C
  fast_1p32V_m40C  fast_1p32V_m55C
}

set faults 0
proc fault {group text} {
  incr ::faults
  puts "FAIL $group: $text"
}

# Sign-off keeps the copies of the Liberty that it reads in its run's own
# folder, below the path of the original.
proc find_file {folder name} {
  set found [glob -nocomplain -types f -directory $folder $name]
  foreach inner [glob -nocomplain -types d -directory $folder *] {
    lappend found {*}[find_file $inner $name]
  }
  return $found
}

# ==========================================================================
# Sessions
# ==========================================================================

# Each session starts from an empty environment, with a PATH that holds
# no sign-off command, and reads its settings from a file of its own. A
# session that runs past half an hour is stopped and fails.
set levels [list quinoa_lane $lane quinoa_mbe $top]
set table {}
foreach {level folders} $levels {
  lassign $folders handoff run
  foreach mode $modes {
    foreach corner $corners {
      set name    $level.$mode.$corner
      set log     $work/$name.log
      set report  $work/$name.tsv
      set liberty [list [file normalize $cells/sg13g2_stdcell_$corner.lib]]
      set srams   [find_file $run/liberty ${sram}_[dict get $sram_corners $corner].lib]
      if {[llength $srams] != 1} {
        fault liberty "$name: [llength $srams] copies of ${sram}_[dict get $sram_corners $corner].lib under $run/liberty, not one"
        continue
      }
      lappend liberty [file normalize [lindex $srams 0]]
      if {$level eq "quinoa_mbe"} {
        lappend liberty [file normalize $lane_views/quinoa_lane_$corner.lib]
      }

      set handle [open $work/$name.tcl w]
      foreach {key value} [list level $level mode $mode corner $corner handoff [file normalize $handoff] \
                             signoff_run [file normalize $run] liberty $liberty \
                             tolerance_ns [expr {$tolerance_ps / 1000.0}] report [file normalize $report]] {
        puts $handle [list set $key $value]
      }
      puts $handle [list source $session_script]
      close $handle

      set status 0
      if {[catch {exec timeout 1800 env -i PATH=/usr/bin:/bin $sta -no_init -threads 4 -exit $work/$name.tcl > $log 2>@1} message options]} {
        set status [lindex [dict get $options -errorcode] end]
      }
      set handle [open $log r]
      set lines [split [read $handle] \n]
      close $handle
      set summary [lsearch -inline -regexp $lines {^compared }]
      set groups  [lsearch -inline -regexp $lines {^groups }]
      set passed  [expr {"hand-off sdc session passed: $level $mode $corner" in $lines}]
      set shown 0
      foreach line $lines {
        if {[string match "FAIL *" $line] && [incr shown] <= 5} {
          puts "$name: $line"
        }
      }
      if {$shown > 5} {
        puts "$name: [expr {$shown - 5}] more FAIL lines in $log"
      }
      if {$status ne "0" || !$passed || $summary eq "" || $groups eq ""} {
        fault session "$name: exit $status, [expr {$passed ? {passed} : {no pass line}}], log $log"
      }
      if {$summary ne "" && $groups ne ""} {
        puts $summary
        puts $groups
        foreach line [lsearch -all -inline -regexp $lines {^group }] {
          puts $line
        }
        if {[regexp {: (\d+) ports .*, (\d+) slacks, worst difference (\S+) ps} $summary -> ports slacks worst] &&
            [regexp {: (\d+) groups, (\d+) endpoints, worst group difference (\S+) ps .*worst endpoint difference (\S+) ps} \
               $groups -> group_count endpoints group_worst endpoint_worst]} {
          lappend table [list $level $mode $corner $ports $slacks $worst $group_count $endpoints $group_worst $endpoint_worst]
        } else {
          fault session "$name: summary lines not read"
        }
      }
    }
  }
}

# ==========================================================================
# Verdict
# ==========================================================================

puts [format "%-12s %-6s %-16s %6s %7s %9s %7s %10s %9s %9s" level mode corner ports slacks "port ps" groups endpoints "group ps" "end ps"]
foreach row $table {
  puts [format "%-12s %-6s %-16s %6s %7s %9s %7s %10s %9s %9s" {*}$row]
}
set expected [expr {2 * [llength $modes] * [llength $corners]}]
if {[llength $table] != $expected} {
  fault sessions "[llength $table] of $expected sessions compared their slacks"
}
if {$faults > 0} {
  puts "hand-off sdc check FAILED: $faults faults, logs in $work"
  exit 1
}
puts "hand-off sdc check passed: $expected sessions, every port slack and every path group's worst slack within $tolerance_ps ps of sign-off's"
