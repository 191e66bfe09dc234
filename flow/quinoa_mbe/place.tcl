# ==========================================================================
# place.tcl
# Top global and detailed placement
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]

set step [flow_env FLOW_STEP global]

# --------------------------------------------------------------------------
# Global placement
# --------------------------------------------------------------------------

if {$step eq "global"} {
  open_stage $results 3_scan $platform $corner $macros $macro_libs $constraints
  set_routing_layers -signal $signal_layers
  set_layer_adjustments $layer_adjustments

  global_placement -timing_driven -routability_driven -density $place_density

  check_macros
  check_endpoints
  report_utilization 4_gplace
  lassign [report_setup $results 4_gplace $ocv_derate $report_path_count] wns tns
  report_wns_target $wns $placement_wns_limit
  save_stage $results 4_gplace

# --------------------------------------------------------------------------
# Repair and detailed placement, after the chains are stitched
# --------------------------------------------------------------------------

} elseif {$step eq "detail"} {
  open_stage $results 5_stitch $platform $corner $macros $macro_libs $constraints
  set_routing_layers -signal $signal_layers
  set_layer_adjustments $layer_adjustments

  # Fanout buffers that design repair puts on the transform unit's long
  # paths cost up to 1 ns, which timing repair then wins back. It keeps the
  # logic's form, so that the netlist stays close to synthesis.
  estimate_parasitics -placement
  repair_design
  repair_timing -setup -skip_pin_swap
  detailed_placement
  check_placement
  report_electrical 6_dplace

  check_macros
  check_supplies [list $power_net $ground_net]
  check_endpoints
  report_utilization 6_dplace
  lassign [report_setup $results 6_dplace $ocv_derate $report_path_count] wns tns
  report_wns_target $wns $placement_wns_limit
  save_stage $results 6_dplace
  write_verilog $results/6_dplace.v

} else {
  error "unknown place step $step"
}
