# ==========================================================================
# scan.tcl
# Top scan flop swap and chain stitching
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]

set step [flow_env FLOW_STEP swap]

# --------------------------------------------------------------------------
# Swap after the floorplan
# --------------------------------------------------------------------------

# The constraints are read after the swap. The timer drops an exception
# whose flop is replaced, and the SDC names the synchronizers' flops.
if {$step eq "swap"} {
  flow_require_file $results/2_pdn.odb "database of stage 2_pdn"
  read_db $results/2_pdn.odb
  read_kit_libraries $platform $corner $macros $macro_libs
  scan_swap $scan_flop_map $scan_enable_port $scan_excluded
  scan_pass_through $lane_master $scan_in_port $scan_out_port
  read_constraints $constraints
  source $flow_dir/common/layer_rc.tcl
  check_supplies [list $power_net $ground_net] floorplan
  check_endpoints
  report_utilization 3_scan
  save_stage $results 3_scan

# --------------------------------------------------------------------------
# Stitch after global placement
# --------------------------------------------------------------------------

} elseif {$step eq "stitch"} {
  open_stage $results 4_gplace $platform $corner $macros $macro_libs $constraints
  scan_stitch $scan_chains $scan_enable_port $scan_in_port $scan_out_port \
    $scan_strip_width $inverting_masters $results/reports/5_stitch.chains.txt $sync_stages
  check_endpoints
  save_stage $results 5_stitch

} else {
  error "unknown scan step $step"
}
