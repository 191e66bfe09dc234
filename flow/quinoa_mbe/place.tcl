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

  # Reset and scan enable trees
  # Global placement buffered these nets for its own estimate, in chains
  # of the smallest cells. Each is rebuilt as a tree of at most 8 loads a
  # buffer, grouped by place, and kept from later repair, so that its
  # slews and its recovery and removal margins follow from the plan.
  source $flow_dir/common/trees.tcl
  source $flow_dir/common/buffer_tree.tcl
  set tree_fanout  8
  set tree_spans   {150 400 0}
  set tree_masters {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16}

  # The reset trees start from the smallest buffers, since removal at the
  # fast corner needs about 0.3 ns from the source to the flops. With the
  # scan_en tree's cells, hold repair sized half of them down again.
  # The core reset's root stood beside the reset synchronizer, at the west
  # edge, and drove five buffers 1.0 to 1.5 mm east of it: that net's slew
  # was 0.08 ns over its limit at the slow corner, and the tree is kept
  # from repair. A root group whose centre lies more than 600 um from the
  # source gets its buffer there, driven by one beside the source.
  set reset_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_16}
  set reset_reach   600
  report_buffer_tree "reset tree" rst_n \
    [plan_buffer_tree rst_n reset_tree_ $tree_fanout $reset_masters $tree_spans $lane_halo $reset_reach]
  report_buffer_tree "reset tree" u_reset_sync.stage_two \
    [plan_buffer_tree u_reset_sync.stage_two core_reset_tree_ $tree_fanout $reset_masters $tree_spans $lane_halo $reset_reach]
  report_buffer_tree "reset tree" hresetn \
    [plan_buffer_tree hresetn ahb_reset_tree_ $tree_fanout $reset_masters $tree_spans $lane_halo $reset_reach]
  report_buffer_tree "scan_en tree" $scan_enable_port \
    [plan_buffer_tree $scan_enable_port scan_en_tree_ $tree_fanout $tree_masters $tree_spans $lane_halo]

  # Tie cells
  # Global placement also buffered the one tie cell of each value. Every
  # group of 8 loads gets a tie cell of its own instead.
  lassign [plan_tie_cells tie_ $tree_fanout [lindex $tree_spans 0] $lane_halo] ties_before ties_after
  puts "ties            $ties_before tie cells and their buffers replaced by $ties_after tie cells"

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
