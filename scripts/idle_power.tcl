# ==========================================================================
# idle_power.tcl
# Standard-cell power of the idle and workload runs
# ==========================================================================

# --------------------------------------------------------------------------
# Settings from make
# --------------------------------------------------------------------------

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "idle power: $name is not set"
  }
  return $::env($name)
}

proc require_file {path what} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "idle power: $what not found or empty: $path"
  }
}

# Standard-cell power of one run, in watts, as written by the power step
proc read_figure {path} {
  require_file $path "power figure"
  set file [open $path]
  set words [split [string trim [read $file]]]
  close $file
  if {[llength $words] != 2 || [lindex $words 0] ne "cells_w" || ![string is double [lindex $words 1]]} {
    error "idle power: $path holds no power figure"
  }
  return [lindex $words 1]
}

set step [setting POWER_STEP]
set work [setting POWER_WORK]

# ==========================================================================
# Comparison
# ==========================================================================

# Standby with clocks running may draw at most this share of the sustained
# 16-tap workload's standard-cell power.
set idle_limit 0.15

if {$step eq "compare"} {
  set parasitics [setting POWER_PARASITICS]
  set idle     [read_figure $work/idle/power.txt]
  set workload [read_figure $work/workload/power.txt]
  if {$workload <= 0.0} {
    puts "FAIL power: the workload draws [format %.4g $workload] W"
    exit 1
  }
  set ratio [expr {$idle / $workload}]
  set label [expr {$parasitics eq "estimated" ? "ESTIMATE without a clock tree, " : ""}]
  set summary [format "%sidle %.3f mW, workload %.3f mW, ratio %.3f against at most %.2f" \
    $label [expr {$idle * 1e3}] [expr {$workload * 1e3}] $ratio $idle_limit]
  if {$ratio > $idle_limit} {
    puts "FAIL power: $summary"
    puts "idle power check failed"
    exit 1
  }
  puts "pass power: $summary"
  puts "idle power check passed"
  exit 0
}

if {$step ne "power"} {
  error "idle power: unknown step $step, expected power or compare"
}

# ==========================================================================
# Design
# ==========================================================================

# Power is taken at the typical corner.
set platform     [setting FLOW_HOME]/platforms/ihp-sg13g2
set corner       typ_1p20V_25C
set lane_netlist [setting POWER_LANE_NETLIST]
set top_netlist  [setting POWER_TOP_NETLIST]
set lane_spef    [setting POWER_LANE_SPEF]
set top_spef     [setting POWER_TOP_SPEF]
set constraints  [setting POWER_SDC]
set sram_lib     [setting POWER_SRAM_LIBS]/RM_IHPSG13_1P_256x48_c2_bm_bist_$corner.lib
set activity     [setting POWER_SAIF]
set scope        [setting POWER_SCOPE]
set parasitics   [setting POWER_PARASITICS]
set lanes        {u_lane0 u_lane1 u_lane2 u_lane3}

if {$parasitics ni {extracted estimated}} {
  error "idle power: parasitics are $parasitics, expected extracted or estimated"
}
foreach {path what} [list $lane_netlist "lane netlist" $top_netlist "top netlist" \
                          $lane_spef "lane parasitics" $top_spef "top parasitics" \
                          $constraints "constraints" $sram_lib "SRAM timing view" \
                          $activity "switching activity"] {
  require_file $path $what
}
file mkdir $work

if {$parasitics eq "estimated"} {
  puts "idle power: ESTIMATE, placed netlists without a clock tree, wires estimated from placement"
}

read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty $sram_lib
read_verilog $lane_netlist
read_verilog $top_netlist
link_design quinoa_mbe

read_spef $top_spef
foreach lane $lanes {
  read_spef -path $lane $lane_spef
}

set ::clock_tree_built [expr {$parasitics eq "extracted"}]
read_sdc $constraints
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# --------------------------------------------------------------------------
# Activity
# --------------------------------------------------------------------------

# The timer's SAIF reader takes instance names as they are written, so the
# escapes in front of characters other than brackets are dropped from the
# instance lines of a copy.
set file [open $activity]
set text [read $file]
close $file
set lines {}
foreach line [split $text \n] {
  if {[string match "(INSTANCE *" $line]} {
    regsub -all {\\([^\[\]])} $line {\1} line
  }
  lappend lines $line
}
set file [open $work/activity.saif w]
puts -nonewline $file [join $lines \n]
close $file
unset text lines

read_saif -scope $scope $work/activity.saif

# Every pin of a standard cell must take its activity from the run. Only
# the pins of the macros, which are every cell outside the kit's standard
# cells, may be left at the default.
with_output_to_variable annotation {report_activity_annotation -report_unannotated}
set report [open $work/annotation.rpt w]
puts $report $annotation
close $report

set macros {}
foreach cell [get_cells -quiet -hierarchical -filter "ref_name !~ sg13g2_*" *] {
  dict set macros [get_full_name $cell] 1
}

set annotated -1
set missing   {}
foreach line [split $annotation \n] {
  if {[regexp {^saif\s+(\d+)} $line match count]} {
    set annotated $count
  } elseif {[regexp {^ (\S+)$} $line match name]} {
    if {![dict exists $macros [string range $name 0 [expr {[string last / $name] - 1}]]]} {
      lappend missing $name
    }
  }
}
if {$annotated <= 0} {
  error "idle power: no pin took its activity from $activity under $scope"
}
if {[llength $missing] > 0} {
  error "idle power: [llength $missing] cell pins without activity, first [lindex $missing 0], see $work/annotation.rpt"
}
puts "activity: $annotated pins from the run, every cell pin covered"

# ==========================================================================
# Power
# ==========================================================================

# The standard cells are every group but the macros and pads.
package require json

report_power -digits 4 > $work/power.rpt
with_output_to_variable table {report_power -format json -digits 6}
set groups [json::json2dict $table]
foreach group {Total Macro Pad} {
  if {![dict exists $groups $group total]} {
    error "idle power: the power report has no $group group"
  }
}
set total [dict get $groups Total total]
set cells [expr {$total - [dict get $groups Macro total] - [dict get $groups Pad total]}]

set file [open $work/power.txt w]
puts $file "cells_w $cells"
close $file
puts [format "power: standard cells %.3f mW of %.3f mW, clock group %.3f mW" \
  [expr {$cells * 1e3}] [expr {$total * 1e3}] [expr {[dict get $groups Clock total] * 1e3}]]
