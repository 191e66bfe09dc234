# ==========================================================================
# timing.tcl
# Setup reports after placement
# ==========================================================================

# Unit of a pin: the first level of the instance's hierarchical name.
proc timing_unit {pin_name} {
  if {[regexp {^\\?([^./]+)[./]} $pin_name match unit]} {
    return $unit
  }
  return top
}

# Setup slack at the loaded corner with placement parasitics. The derate
# stands for on-chip variation and widens both clock and data paths.
proc report_setup {results stage derate count} {
  file mkdir $results/reports
  set_timing_derate -early [expr {1.0 - $derate}]
  set_timing_derate -late  [expr {1.0 + $derate}]
  estimate_parasitics -placement

  report_checks -path_delay max -group_path_count $count -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $results/reports/$stage.setup.rpt

  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]

  set file [open $results/reports/$stage.paths.txt w]
  puts $file [format "%8s %8s  %-12s %-12s %s" slack arrival from_unit to_unit "startpoint -> endpoint"]
  set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    set from [get_full_name [get_property $path startpoint]]
    set to   [get_full_name [get_property $path endpoint]]
    puts $file [format "%8.3f %8.3f  %-12s %-12s %s -> %s" \
      [get_property $path slack] [get_property $path arrival] \
      [timing_unit $from] [timing_unit $to] $from $to]
  }
  close $file

  puts [format "timing %s: WNS %.3f ns, TNS %.1f ns" $stage $wns $tns]
  return [list $wns $tns]
}

# Slew, capacitance and fanout limits that the placed design still breaks.
proc report_electrical {stage} {
  estimate_parasitics -placement
  puts [format "electrical %s: %d slew, %d capacitance, %d fanout violations" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
}

proc report_wns_target {wns limit} {
  if {$wns < $limit} {
    puts [format "timing: WNS %.3f ns misses the target of %.2f ns at this stage" $wns $limit]
  } else {
    puts [format "timing: WNS %.3f ns meets the target of %.2f ns at this stage" $wns $limit]
  }
}

# Cells and macros over the core, as sign-off counts utilization.
proc report_utilization {stage} {
  set block [ord::get_db_block]
  set cells  0.0
  set macros 0.0
  set count  0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
      incr count
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set utilization [expr {100.0 * ($cells + $macros) / $core_area}]

  # cells over the rows alone, which is what a level with sparse rows fills
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
  }
  puts [format "area %s: %d cells %.0f um2, macros %.0f um2, utilization %.1f %%, rows %.1f %% full" \
    $stage $count $cells $macros $utilization [expr {$row_area > 0 ? 100.0 * $cells / $row_area : 0.0}]]
  return $utilization
}
