# ==========================================================================
# flat_timing.tcl
# Timing of the whole chip with every lane flat
# ==========================================================================

# --------------------------------------------------------------------------
# Settings from make
# --------------------------------------------------------------------------

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat timing: $name is not set"
  }
  return $::env($name)
}

proc require_file {path what} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "flat timing: $what not found or empty: $path"
  }
}

# Loads on the net of a driver pin or input port, or -1 where the name is
# not found
proc load_count {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    return -1
  }
  if {$net eq ""} {
    return 0
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  return [expr {[llength $loads] + [llength $ports]}]
}

set root     [file dirname [file dirname [file normalize [info script]]]]
set step     [setting FLAT_STEP]
set platform [setting FLOW_HOME]/platforms/ihp-sg13g2

# ==========================================================================
# Estimated parasitics
# ==========================================================================

# Before routing there is no extraction. Each level's placement then gives
# wire estimates, written as SPEF so that the check reads them exactly as
# it reads extracted parasitics.
if {$step eq "estimate"} {
  set def       [setting FLAT_DEF]
  set macro_lef [setting FLAT_MACRO_LEF]
  set macro_lib [setting FLAT_MACRO_LIB]
  set spef      [setting FLAT_SPEF]
  require_file $def       "placement"
  require_file $macro_lef "macro abstract"
  require_file $macro_lib "macro timing view"

  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $macro_lef
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $macro_lib
  read_def $def

  source $root/flow/common/layer_rc.tcl
  file mkdir [file dirname $spef]
  estimate_parasitics -placement -spef_file $spef.part
  require_file $spef.part "estimated parasitics"
  file rename -force $spef.part $spef
  puts "estimate: [file tail $def] wires estimated from placement into $spef"
  exit 0
}

if {$step ne "check"} {
  error "flat timing: unknown step $step, expected check or estimate"
}

# ==========================================================================
# Design
# ==========================================================================

# Setup is checked at the slow corner and hold at the fast one. The SRAM's
# fast view is characterized at a colder temperature than the cells'.
set side       [setting FLAT_SIDE]
set corners {
  max {slow_1p08V_125C slow_1p08V_125C}
  min {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corners $side]} {
  error "flat timing: unknown side $side, expected max or min"
}
lassign [dict get $corners $side] cell_corner sram_corner

set lane_netlist [setting FLAT_LANE_NETLIST]
set top_netlist  [setting FLAT_TOP_NETLIST]
set lane_spef    [setting FLAT_LANE_SPEF]
set top_spef     [setting FLAT_TOP_SPEF]
set constraints  [setting FLAT_SDC]
set sram_libs    [setting FLAT_SRAM_LIBS]
set parasitics   [setting FLAT_PARASITICS]
set work         [setting FLAT_WORK]
set lanes        {u_lane0 u_lane1 u_lane2 u_lane3}

if {$parasitics ni {extracted estimated}} {
  error "flat timing: parasitics are $parasitics, expected extracted or estimated"
}
foreach {path what} [list $lane_netlist "lane netlist" $top_netlist "top netlist" \
                          $lane_spef "lane parasitics" $top_spef "top parasitics" \
                          $constraints "constraints"] {
  require_file $path $what
}
set sram_lib [file join $sram_libs RM_IHPSG13_1P_256x48_c2_bm_bist_$sram_corner.lib]
require_file $sram_lib "SRAM timing view"
file mkdir $work

if {$parasitics eq "estimated"} {
  puts "flat timing: ESTIMATE, wire parasitics from placement and ideal clocks, not extracted"
}

read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $sram_lib
read_verilog $lane_netlist
read_verilog $top_netlist
link_design quinoa_mbe

foreach lane $lanes {
  if {[get_cells -quiet $lane] eq ""} {
    error "flat timing: no lane instance $lane in $top_netlist"
  }
}

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

# A SPEF that the reader refuses stops the check.
read_spef $top_spef
foreach lane $lanes {
  read_spef -path $lane $lane_spef
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival once the tree
# is built, so the parasitics are read first.
set ::clock_tree_built [expr {$parasitics eq "extracted"}]
read_sdc $constraints
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ==========================================================================
# Checks
# ==========================================================================

set faults 0

# Every net with a load needs parasitics. A driver whose net reaches no
# load (an unused input port) has none to annotate.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set report [open $work/annotation.rpt w]
puts $report $annotation
close $report

set section  none
set counted  0
set unloaded 0
set missing  {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line match count]} {
    set section whole
    incr counted
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line match count]} {
    set section partial
    incr counted
  } elseif {[regexp {^ (\S.*)$} $line match driver]} {
    if {$section eq "whole" && [load_count $driver] == 0} {
      incr unloaded
    } else {
      lappend missing $driver
    }
  }
}
if {$counted != 2} {
  puts "FAIL annotation: the timer gave no count of unannotated nets"
  incr faults
} elseif {[llength $missing] > 0} {
  puts "FAIL annotation: [llength $missing] nets with loads lack parasitics in part or whole,\
    first [lindex $missing 0], see $work/annotation.rpt"
  incr faults
} else {
  puts "pass annotation: every net with a load has parasitics, $unloaded without loads left out"
}

# worst paths and slack
set name [expr {$side eq "max" ? "setup" : "hold"}]
report_checks -path_delay $side -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $work/$name.rpt

set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  puts "FAIL $name: no constrained path"
  incr faults
} else {
  set path  [lindex $paths 0]
  set worst [get_property $path slack]
  set failing [find_timing_paths -path_delay $side -slack_max 0.0 \
    -group_path_count 100000 -endpoint_path_count 1]
  set total 0.0
  foreach path_failing $failing {
    set total [expr {$total + [get_property $path_failing slack]}]
  }
  set summary [format "%s at %s: WNS %.3f ns, TNS %.3f ns, %d endpoints failing, worst %s to %s" \
    $name $cell_corner $worst $total [llength $failing] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  if {$worst < 0.0} {
    puts "FAIL $summary"
    incr faults
  } else {
    puts "pass $summary"
  }
}

if {$faults > 0} {
  puts "flat timing failed: $faults faults, reports in $work"
  exit 1
}
if {$parasitics eq "estimated"} {
  puts "flat timing passed on ESTIMATED parasitics: $name at $cell_corner, reports in $work"
} else {
  puts "flat timing passed: $name at $cell_corner, reports in $work"
}
