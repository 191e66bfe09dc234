# ==========================================================================
# corners.tcl
# Sessions and timing reports at several corners
# ==========================================================================

# --------------------------------------------------------------------------
# Views by corner
# --------------------------------------------------------------------------

# Setup is repaired at the slow corner and hold at both. The SRAM's fast
# view is characterized at -55 C, the cells' at -40 C.
set timing_corners {
  slow  {slow_1p08V_125C  slow_1p08V_125C}
  fast  {fast_1p32V_m40C  fast_1p32V_m55C}
}

# Corners are given as {name {cell_corner macro_corner} ...}, since the
# SRAM's fast view is characterized at a colder temperature than the cells'.
proc read_corner_libraries {platform corners macros macro_libs} {
  define_corners {*}[dict keys $corners]
  dict for {name views} $corners {
    lassign $views cell_corner macro_corner
    read_liberty -corner $name $platform/lib/sg13g2_stdcell_$cell_corner.lib
    foreach macro $macros {
      set lib $macro_libs/${macro}_$macro_corner.lib
      flow_require_file $lib "run-time Liberty of $macro"
      read_liberty -corner $name $lib
    }
  }
}

# A stage database with every corner loaded. Behind a clock tree the
# constraints are read with the tree built, so that port delays count from
# the registers' mean clock arrival and clocks are propagated.
proc open_corner_stage {results stage platform corners macros macro_libs constraints {tree_built 1}} {
  flow_require_file $results/$stage.odb "database of stage $stage"
  read_db $results/$stage.odb
  read_corner_libraries $platform $corners $macros $macro_libs
  source $::flow_dir/common/layer_rc.tcl
  set ::clock_tree_built $tree_built
  read_constraints $constraints
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# --------------------------------------------------------------------------
# Slack by corner
# --------------------------------------------------------------------------

# Worst and total negative slack of one corner and side, from the failing
# endpoints. The parasitics are the caller's.
proc corner_slack {corner side} {
  set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "no $side paths at the $corner corner"
  }
  set worst [get_property [lindex $paths 0] slack]
  set total 0.0
  set failing [find_timing_paths -path_delay $side -corner $corner -slack_max 0.0 \
    -group_path_count 100000 -endpoint_path_count 1]
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  return [list $worst $total [llength $failing]]
}

# Setup at the slow corner and hold at every corner, with the paths kept
# in the stage's reports. Returns {setup_wns setup_tns hold_wns hold_tns},
# hold being the worst corner's.
proc report_corner_timing {results stage slow_corner corners count} {
  file mkdir $results/reports
  report_checks -path_delay max -corner $slow_corner -group_path_count $count -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 \
    > $results/reports/$stage.setup.rpt

  lassign [corner_slack $slow_corner max] setup_wns setup_tns setup_count
  puts [format "timing %s: setup WNS %.3f ns, TNS %.3f ns, %d endpoints failing (%s)" \
    $stage $setup_wns $setup_tns $setup_count $slow_corner]

  set hold_wns 1e9
  set hold_tns 0.0
  file delete $results/reports/$stage.hold.rpt
  foreach corner $corners {
    report_checks -path_delay min -corner $corner -group_path_count $count -sort_by_slack \
      -format full_clock_expanded -digits 3 >> $results/reports/$stage.hold.rpt
    lassign [corner_slack $corner min] wns tns failing
    puts [format "timing %s: hold WNS %.3f ns, TNS %.3f ns, %d endpoints failing (%s)" \
      $stage $wns $tns $failing $corner]
    set hold_wns [expr {min($hold_wns, $wns)}]
    set hold_tns [expr {min($hold_tns, $tns)}]
  }
  return [list $setup_wns $setup_tns $hold_wns $hold_tns]
}

# Slew, capacitance and fanout limits over every corner, with the
# parasitics that the caller has set.
proc report_limits {stage} {
  set slew     [sta::max_slew_violation_count]
  set load     [sta::max_capacitance_violation_count]
  set fanout   [sta::max_fanout_violation_count]
  puts [format "electrical %s: %d slew, %d capacitance, %d fanout violations" \
    $stage $slew $load $fanout]
  return [expr {$slew + $load + $fanout}]
}

# --------------------------------------------------------------------------
# Extracted parasitics by corner
# --------------------------------------------------------------------------

# The kit has one set of extraction rules. Each corner's SPEF is the
# nominal extraction with its capacitance scaled by the corner's factor,
# which is how sign-off derives its slow (max) and fast (min) RC corners
# from the same rules.
proc write_corner_spefs {rules stem scales} {
  extract_parasitics -ext_model_file $rules
  write_spef $stem.nominal.spef
  set handle [open $stem.nominal.spef]
  set text [read $handle]
  close $handle
  dict for {corner scale} $scales {
    if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)} $text line value unit]} {
      error "$stem.nominal.spef has no C_UNIT line"
    }
    set scaled [string map [list $line "*C_UNIT [expr {$value * $scale}] $unit"] $text]
    set handle [open $stem.$corner.spef w]
    puts -nonewline $handle $scaled
    close $handle
  }
}

proc read_corner_spefs {stem corners} {
  foreach corner $corners {
    flow_require_file $stem.$corner.spef "parasitics of the $corner corner"
    read_spef -corner $corner $stem.$corner.spef
  }
}
