# ==========================================================================
# scan.tcl
# Lane scan flop swap and chain stitching
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]

set step [flow_env FLOW_STEP swap]

# --------------------------------------------------------------------------
# Swap after the floorplan
# --------------------------------------------------------------------------

if {$step eq "swap"} {
  open_stage $results 2_pdn $platform $corner $macros $macro_libs $constraints
  scan_swap $scan_flop_map $scan_enable_port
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
    $scan_strip_width $inverting_masters $results/reports/5_stitch.chains.txt
  check_endpoints
  save_stage $results 5_stitch

} else {
  error "unknown scan step $step"
}
