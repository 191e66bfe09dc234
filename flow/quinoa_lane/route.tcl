# ==========================================================================
# route.tcl
# Lane global and detailed routing
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/corners.tcl
source $flow_dir/common/routes.tcl
source $flow_dir/common/decap.tcl
source $flow_dir/common/limits.tcl
source $flow_dir/common/diodes.tcl
source $flow_dir/common/eco.tcl
source $flow_dir/common/antennas.tcl

set step [flow_env FLOW_STEP global]

# The extraction reads hold into the SRAMs' BIST inputs about 0.1 ns
# worse than the global route's estimate, so hold is repaired here to
# 0.15 ns past the library's need rather than the tree stage's 0.10 ns.
set hold_margin 0.15

# ==========================================================================
# Global route, repair, antennas and decap
# ==========================================================================

if {$step eq "global"} {
  open_corner_stage $results 7_clock $platform $timing_corners $macros $macro_libs $constraints
  set_routing_layers -signal $signal_layers -clock $signal_layers

  # The placement's adjustments, with Metal2 eased from 0.65 to 0.60,
  # since at 0.65 one vertical gcell edge beside the normalizer stayed a
  # track over its capacity.
  set route_layer_adjustments {Metal2 0.60 Metal3 0.15 Metal4 0.15}
  set_layer_adjustments $route_layer_adjustments

  # A route that still overflows stops the run here, before any time is
  # spent on detailed routing.
  set congestion $results/reports/8_groute.congestion.rpt
  set overflow [route_with_congestion_count $congestion]
  puts "overflow 8_groute: $overflow gcell edges after the first route"
  estimate_parasitics -global_routing
  report_corner_timing $results 8_groute_first slow [dict keys $timing_corners] $report_path_count

  # Repairs on the routed estimate, with their cells routed incrementally
  global_route -start_incremental
  repair_design
  repair_timing -setup
  repair_timing -hold -hold_margin $hold_margin

  # Nets near their slew limit are taken as over it, as at the top. A
  # 450 um window store wire from a small flop read 0.79 ns after
  # extraction, and the metal fill adds about 3%.
  set_max_transition $routed_slew_target [current_design]
  puts "electrical 8_groute: [repair_violator_nets] nets over their limits repaired, slew target $routed_slew_target ns"
  read_constraints $constraints
  set_propagated_clock [all_clocks]
  detailed_placement
  set overflow [route_with_congestion_count $congestion -end_incremental]
  puts "overflow 8_groute: $overflow gcell edges after the repairs"
  if {$overflow > 0} {
    error "the global route overflows on $overflow gcell edges, see $congestion"
  }

  # Diodes where the routed estimate breaks the antenna rules, with a
  # margin for the detailed route's longer wires
  set antenna_margin 30
  repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
  detailed_placement
  check_placement
  puts "antenna 8_groute: [check_antennas -report_file $results/reports/8_groute.antenna.rpt] nets left"

  report_utilization 8_groute

  # Every row gap that holds the smallest decap gets decap before the
  # detailed route, which then keeps clear of it. Narrower gaps are
  # filled after routing.
  set decap_masters {sg13g2_decap_8 sg13g2_decap_4}
  lassign [insert_decap $decap_masters DECAP_] decap_count decap_sites
  puts "decap 8_groute: $decap_count cells over $decap_sites sites"

  estimate_parasitics -global_routing
  check_supplies [list $power_net $ground_net]
  report_limits 8_groute
  report_corner_timing $results 8_groute slow [dict keys $timing_corners] $report_path_count
  save_stage $results 8_groute

# ==========================================================================
# Detailed route
# ==========================================================================

} elseif {$step eq "detail"} {
  open_corner_stage $results 8_groute $platform $timing_corners $macros $macro_libs $constraints
  set_routing_layers -signal $signal_layers -clock $signal_layers

  # The router alone runs on more threads, six of the fifteen cores,
  # since other jobs share the machine. The count is fixed so that runs
  # repeat.
  set route_threads 6
  set_thread_count $route_threads
  lassign [split $signal_layers -] bottom_layer top_layer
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
  set_thread_count 4

  set markers [count_route_markers $results/reports/9_droute.check.rpt]
  puts "router 9_droute: $markers violations"
  set antennas [check_antennas -report_file $results/reports/9_droute.antenna.rpt]
  puts "antenna 9_droute: $antennas nets"

  save_stage $results 9_droute

  set rc_scales {slow 1.12 fast 0.88}
  write_corner_spefs $platform/IHP_rcx_patterns.rules $results/9_droute $rc_scales
  read_corner_spefs $results/9_droute [dict keys $timing_corners]
  report_limits 9_droute
  report_corner_timing $results 9_droute slow [dict keys $timing_corners] $report_path_count

} else {
  error "unknown route step $step"
}
