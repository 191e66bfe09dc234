# ==========================================================================
# idle_power.tcl
# Power of the testbench's power runs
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

# One figure of a run, in watts, as written by the power step
proc read_figure {path name} {
  require_file $path "power figure"
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  foreach line $lines {
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      error "idle power: unparsed line in $path: $line"
    }
    if {[lindex $line 0] eq $name} {
      return [lindex $line 1]
    }
  }
  error "idle power: $path holds no $name figure"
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
  set corner     [setting POWER_CORNER]
  set idle     [read_figure $work/idle/power.txt cells_w]
  set workload [read_figure $work/workload/power.txt cells_w]
  if {$workload <= 0.0} {
    puts "FAIL power: the workload draws [format %.4g $workload] W"
    exit 1
  }
  set ratio [expr {$idle / $workload}]
  set label [expr {$parasitics eq "estimated" ? "ESTIMATE without a clock tree, " : ""}]
  set summary [format "%s%s corner, idle %.3f mW, workload %.3f mW, ratio %.3f against at most %.2f" \
    $label $corner [expr {$idle * 1e3}] [expr {$workload * 1e3}] $ratio $idle_limit]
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

set platform     [setting FLOW_HOME]/platforms/ihp-sg13g2
set corner       [setting POWER_CORNER]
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

if {$corner ni {slow_1p08V_125C typ_1p20V_25C}} {
  error "idle power: corner $corner, expected slow_1p08V_125C or typ_1p20V_25C"
}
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

# The standard cells are every group but the macros and pads. The macros
# are the SRAMs, because the lanes are linked in as netlists.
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

# --------------------------------------------------------------------------
# Power by unit
# --------------------------------------------------------------------------

# Synthesis flattens each level, so a cell's unit is the part of its name
# before the first dot.
set scene [sta::cmd_scene]
set units {}
set part_power {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  set path [split [get_full_name $cell] /]
  set part [expr {[llength $path] > 1 ? [lindex $path 0] : "top"}]
  set name [lindex $path end]
  if {![string match sg13g2_* [get_property $cell ref_name]]} {
    set unit sram
  } elseif {[regexp {^(clkbuf|clockgate|clkload)} $name]} {
    set unit clock_tree
  } elseif {[string first . $name] > 0} {
    set unit [string range $name 0 [expr {[string first . $name] - 1}]]
  } else {
    set unit flattened
  }
  set watts [lindex [sta::instance_power $cell $scene] 3]
  foreach {table key} [list units "$part $unit" part_power $part] {
    if {![dict exists [set $table] $key]} {
      dict set $table $key 0.0
    }
    dict set $table $key [expr {[dict get [set $table] $key] + $watts}]
  }
}

# The cells must add up to the report's total.
set sum [tcl::mathop::+ {*}[dict values $part_power]]
if {abs($sum - $total) > 1e-3 * $total} {
  error "idle power: the cells add up to [format %.6g $sum] W against a total of [format %.6g $total] W"
}
foreach lane $lanes {
  if {![dict exists $part_power $lane]} {
    error "idle power: no cell of $lane in the design"
  }
}

set file [open $work/units.txt w]
foreach key [lsort [dict keys $units]] {
  puts $file "$key [dict get $units $key]"
}
close $file

set file [open $work/power.txt w]
puts $file "cells_w $cells"
puts $file "sram_w [dict get $groups Macro total]"
puts $file "total_w $total"
foreach lane $lanes {
  puts $file "${lane}_w [dict get $part_power $lane]"
}
close $file

puts [format "power: %s, standard cells %.3f mW of %.3f mW, clock group %.3f mW" $corner \
  [expr {$cells * 1e3}] [expr {$total * 1e3}] [expr {[dict get $groups Clock total] * 1e3}]]
puts "power: lanes [join [lmap lane $lanes {format "%s %.3f mW" $lane [expr {[dict get $part_power $lane] * 1e3}]}] {, }]"
