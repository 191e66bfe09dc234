# ==========================================================================
# route.tcl
# Top global and detailed routing
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/corners.tcl
source $flow_dir/common/routes.tcl
source $flow_dir/common/decap.tcl
source $flow_dir/common/diodes.tcl
source $flow_dir/common/eco.tcl
source $flow_dir/common/antennas.tcl
source $flow_dir/common/endpoints.tcl
source $flow_dir/common/limits.tcl
source $flow_dir/common/overflow.tcl

set step [flow_env FLOW_STEP global]

# Each corner reads the lane view of its own cell corner. Hold keeps the
# clock stage's 80 ps in hand.
set timing_corners {
  slow  {slow_1p08V_125C  slow_1p08V_125C}
  fast  {fast_1p32V_m40C  fast_1p32V_m40C}
}
set hold_margin 0.08

# Over the western lanes only Metal5 and TopMetal1 are open, and the west
# ports' wires need every track there to reach the gap and the spine: with
# 0.15 on both, 527 gcell edges overflowed in a band around the gap. The
# middle of the spine, where these wires turn and the load bus runs south,
# uses nearly all of Metal2 and Metal4 upright. With a third of Metal2 kept
# for pin access, the west margin beside the gap overflowed on 8 gcell
# edges by up to 3 tracks, so Metal2 keeps a fifth.
set route_adjustments {Metal2 0.20 Metal3 0.10 Metal4 0.05 Metal5 0.0 TopMetal1 0.0}

# ==========================================================================
# Global route, repair and antennas
# ==========================================================================

if {$step eq "global"} {
  open_corner_stage $results 7_clock $platform $timing_corners $macros $macro_libs $constraints
  set_routing_layers -signal $signal_layers -clock $signal_layers
  set_layer_adjustments $route_adjustments

  # Diodes at the lane edges, before any wire is drawn
  set diode_prefix lane_diode_
  set diodes [insert_block_diodes $lane_master sg13g2_antennanp $diode_prefix 2.5]
  global_connect
  detailed_placement
  check_placement
  puts "antenna 8_groute: $diodes diodes at the lane pins"

  # A route that overflows stops the run here, before any time is spent on
  # detailed routing. Edges one track over can be allowed by the make call
  # (TOP_ROUTE_OVERFLOW), for the ends of the western gap, where the west
  # ports' wires turn north and south.
  set overflow_allowed [flow_env TOP_ROUTE_OVERFLOW 0]
  set congestion $results/reports/8_groute.congestion.rpt
  set overflow [route_with_congestion_count $congestion -allow_congestion]
  puts "overflow 8_groute: $overflow gcell edges after the first route"
  check_route_overflow $congestion $overflow $overflow_allowed 8_groute
  estimate_parasitics -global_routing
  lassign [report_corner_timing $results 8_groute_first slow [dict keys $timing_corners] $report_path_count] \
    setup_wns setup_tns hold_wns hold_tns

  # Repairs only where the routed estimate fails, with their cells routed
  # incrementally. Setup goes a few cells at a time, and slew and fanout
  # only on the nets that break them, because full repairs here changed
  # thousands of cells and overflowed the route again. Nets that the
  # repairs split get their diodes back.
  # Setup aims 0.6 ns past the limit, as the tree stage does, since the
  # routed estimate of long port wires to the lanes can lose 0.3 ns on the
  # placement's (scan_in to a lane in run 24).
  set routed_setup_margin 0.6
  global_route -start_incremental
  if {$setup_wns < $routed_setup_margin} {
    repair_timing -setup -setup_margin $routed_setup_margin -skip_pin_swap -skip_buffer_removal \
      -max_repairs_per_pass 1
  }
  if {$hold_wns < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
  }
  # Nets near their slew limit are taken as over it, since sign-off's
  # extraction of the detailed route reads some slews a few per cent above
  # the routed estimate. The constraints are read again below.
  set_max_transition $routed_slew_target [current_design]
  puts "electrical 8_groute: [repair_violator_nets] nets over their limits repaired, slew target $routed_slew_target ns"

  # The test controls again, free of case analysis, on the routed estimate
  unset_case_analysis [get_ports $test_ports]
  estimate_parasitics -global_routing
  set test_nets [repair_port_trees $test_ports $test_slew_margin]
  puts "electrical 8_groute: $test_nets test control nets repaired with $test_slew_margin % of slew in hand"
  read_constraints $constraints
  set_propagated_clock [all_clocks]
  set moved [reattach_block_diodes $lane_master $diode_prefix]
  set added [insert_block_diodes $lane_master sg13g2_antennanp $diode_prefix 2.5 1]
  global_connect
  detailed_placement
  puts "antenna 8_groute: $moved diodes moved and $added added for nets that the repairs split"
  set overflow [route_with_congestion_count $congestion -end_incremental]
  puts "overflow 8_groute: $overflow gcell edges after the repairs"
  check_route_overflow $congestion $overflow $overflow_allowed 8_groute
  check_block_diodes $lane_master $diode_prefix

  # Diodes where the routed estimate breaks the antenna rules, with a
  # margin for the detailed route's longer wires
  set antenna_margin 30
  repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
  detailed_placement
  check_placement
  puts "antenna 8_groute: [check_antennas -report_file $results/reports/8_groute.antenna.rpt] nets left"

  # Every row gap that holds the smallest decap gets decap before the
  # detailed route, which then keeps clear of it. Narrower gaps are
  # filled after routing.
  set decap_masters {sg13g2_decap_8 sg13g2_decap_4}
  lassign [insert_decap $decap_masters DECAP_] decap_count decap_sites
  puts "decap 8_groute: $decap_count cells over $decap_sites sites"

  estimate_parasitics -global_routing
  check_macros
  check_supplies [list $power_net $ground_net]
  check_tree_endpoints
  report_cell_utilization 8_groute
  report_limits 8_groute
  report_corner_timing $results 8_groute slow [dict keys $timing_corners] $report_path_count
  save_stage $results 8_groute

# ==========================================================================
# Detailed route
# ==========================================================================

} elseif {$step eq "detail"} {
  open_corner_stage $results 8_groute $platform $timing_corners $macros $macro_libs $constraints
  set_routing_layers -signal $signal_layers -clock $signal_layers

  lassign [split $signal_layers -] bottom_layer top_layer
  file mkdir $results/reports
  set route_args [list -output_drc $results/reports/9_droute.drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1]
  detailed_route {*}$route_args

  # Decap back where the router's diodes left room for it, and the router
  # once more over the cells that this adds
  set refilled [refill_router_gaps FILLER_ANT {sg13g2_decap_8 sg13g2_decap_4} DECAP_ANT_]
  puts "decap 9_droute: $refilled cells put back beside the router's diodes"
  if {$refilled > 0} {
    detailed_route {*}$route_args
  }

  # Antenna ratios held under the limits by the margin
  set rounds [repair_antenna_margin 9_droute $results/reports/9_droute.antenna_margin.rpt \
    $routed_antenna_margin 3 sg13g2_antennanp {sg13g2_decap_8 sg13g2_decap_4} DECAP_ $route_args]
  puts "antenna 9_droute: $rounds rounds of repair to $routed_antenna_margin % under the limits"

  set markers [count_route_markers $results/reports/9_droute.check.rpt]
  puts "router 9_droute: $markers violations"
  set antennas [check_antennas -report_file $results/reports/9_droute.antenna.rpt]
  puts "antenna 9_droute: $antennas nets"

  save_stage $results 9_droute

  # Timing on extracted wires, each corner with its own scaled copy
  set rc_scales {slow 1.12 fast 0.88}
  write_corner_spefs $platform/IHP_rcx_patterns.rules $results/9_droute $rc_scales
  read_corner_spefs $results/9_droute [dict keys $timing_corners]
  report_limits 9_droute
  report_corner_timing $results 9_droute slow [dict keys $timing_corners] $report_path_count

} else {
  error "unknown route step $step"
}
