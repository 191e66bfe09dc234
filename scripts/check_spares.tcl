# ==========================================================================
# check_spares.tcl
# Spare cell share, ties and reach in a final level
# ==========================================================================

# The level is quinoa_lane unless CHECK_LEVEL names the top.
set root  [file dirname [file dirname [file normalize [info script]]]]
set level quinoa_lane
if {[info exists ::env(CHECK_LEVEL)]} {
  set level $::env(CHECK_LEVEL)
}
if {$level ni {quinoa_lane quinoa_mbe}} {
  puts "FAIL  level: no level $level"
  exit 1
}
source $root/flow/$level/setup.tcl
source $root/scripts/check_common.tcl
source $root/scripts/spare_figures.tcl

set def [flow_env CHECK_DEF $results/10_finish.def]
flow_require_file $def "final $level"

read_level_lefs $level
read_def $def
set block [ord::get_db_block]

# ==========================================================================
# Spares and their inputs
# ==========================================================================

set census [spare_census $block $spare_prefix $spare_tie_masters]
set loose  [dict get $census loose]
foreach input [lrange $loose 0 4] {
  lassign $input name pin driver
  fault ties "$name/$pin is driven by [expr {$driver eq {} ? {nothing} : $driver}], not a tie cell"
}
if {[llength $loose] > 5} {
  fault ties "[llength $loose] spare inputs in all are not tied"
}
if {[llength $loose] == 0} {
  pass ties "every spare input is tied, spare flops clocked by the tree"
}

set cell_area  [dict get $census cell_area]
set spare_area [dict get $census spare_area]
set groups     [dict get $census groups]
if {$cell_area == 0.0} {
  fault share "the DEF holds no standard cells"
  set share 0.0
} else {
  set share [expr {100.0 * $spare_area / $cell_area}]
}
if {$share < $spare_share_least} {
  fault share [format "unused spares cover %.2f %% of the cell area, under %.1f %%" $share $spare_share_least]
} else {
  pass share [format "%d groups, unused spares %.0f um2, %.2f %% of %.0f um2 of cells (%d in use)" \
    [dict size $groups] $spare_area $share $cell_area [dict get $census used]]
}

# ==========================================================================
# Reach
# ==========================================================================

set reach    [spare_reach $block $spare_prefix [spare_group_centres $groups]]
set flops    [dict get $reach flops]
set farthest [dict get $reach farthest]
set far      0
foreach flop [dict get $reach distances] {
  lassign $flop name nearest
  if {$nearest > $spare_reach_most} {
    incr far
    if {$far <= 5} {
      fault reach [format "%s lies %.1f um from the nearest spare group" $name $nearest]
    }
  }
}
if {$flops == 0} {
  fault reach "the DEF holds no flops"
} elseif {$far > 5} {
  fault reach "$far flops in all lie over $spare_reach_most um from a spare group"
} elseif {$far == 0} {
  pass reach [format "%d flops, the farthest %.1f um from a group, limit %.0f um" $flops $farthest $spare_reach_most]
}

# ==========================================================================
# Verdict
# ==========================================================================

if {[llength $faults] > 0} {
  puts "spare check FAILED: [llength $faults] faults in $def"
  exit 1
}
puts "spare check passed: $def"
