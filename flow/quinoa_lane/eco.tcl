# ==========================================================================
# eco.tcl
# Lane repairs on the routed and extracted database
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/corners.tcl
source $flow_dir/common/routes.tcl
source $flow_dir/common/decap.tcl
source $flow_dir/common/limits.tcl
source $flow_dir/common/diodes.tcl
source $flow_dir/common/eco.tcl
source $flow_dir/common/antennas.tcl

# Both corners share one session. The lane has no generated clock, whose
# latency would mix the corners there, and its SRAM views are read by
# corner.
open_corner_stage $results 9_droute $platform $timing_corners $macros $macro_libs $constraints
set_routing_layers -signal $signal_layers -clock $signal_layers
set corners [dict keys $timing_corners]
set rc_scales {slow 1.12 fast 0.88}

# ==========================================================================
# Routed design as it stands
# ==========================================================================

# The constraints are read again on the extracted wires, so that the port
# budgets count from the registers' extracted mean clock arrival.
extract_routed $platform $results/9_eco $rc_scales
set before [report_eco_figures $results 9_eco_in $corners $report_path_count $test_ports $constraints]

# Nets over the slew target count as violators too, because the metal
# fill adds about 4% to a slew and every slew must stay within 0.85 ns
# with the fill in place.
unset_case_analysis [get_ports $test_ports]
set_max_transition $eco_slew_target [current_design]
set limit_nets [llength [limit_violator_nets]]
read_constraints $constraints
set_propagated_clock [all_clocks]

set setup_ends 0
set hold_ends  0
foreach corner $corners {
  incr setup_ends [lindex [dict get $before $corner setup] 2]
  incr hold_ends  [lindex [dict get $before $corner hold] 2]
}
set edited [expr {$limit_nets > 0 || $setup_ends > 0 || $hold_ends > 0}]

# ==========================================================================
# Repairs and incremental route
# ==========================================================================

set congestion $results/reports/9_eco.congestion.rpt
set drc_report $results/reports/9_eco.drc.rpt

if {!$edited} {
  puts "eco 9_eco: 0 nets over their limits, 0 setup and 0 hold endpoints repaired"
  puts "eco 9_eco: 0 cells added, 0 removed, 0 resized, 0 nets rerouted"

} else {
  set cells_before [logic_cells]
  set signatures [net_signatures]
  set decap_removed [remove_decap DECAP_]
  global_route -start_incremental

  # Slew, capacitance and fanout on the violators alone, with the test
  # trees free
  unset_case_analysis [get_ports $test_ports]
  set_max_transition $eco_slew_target [current_design]
  set repaired [repair_violator_nets $eco_slew_margin]
  read_constraints $constraints
  set_propagated_clock [all_clocks]

  if {$setup_ends > 0} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_buffer_removal
  }
  if {$hold_ends > 0} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  puts "eco 9_eco: $repaired nets over their limits, $setup_ends setup and $hold_ends hold endpoints repaired"

  legalize_new_cells $cells_before
  lassign [insert_decap {sg13g2_decap_8 sg13g2_decap_4} DECAP_] decap_count decap_sites
  global_connect
  puts "decap 9_eco: $decap_removed cells taken out, $decap_count cells over $decap_sites sites put back"

  set nets [changed_nets $signatures]
  set overflow [reroute_nets $nets $signal_layers $congestion $drc_report]
  lassign [cell_changes $cells_before [logic_cells]] added removed resized
  puts "eco 9_eco: $added cells added, $removed removed, $resized resized, [llength $nets] nets rerouted"
  puts "overflow 9_eco: $overflow gcell edges after the repairs"
  if {$overflow > 0} {
    error "the global route overflows on $overflow gcell edges, see $congestion"
  }

  # The rerouted nets held to the route stage's antenna margin again
  lassign [split $signal_layers -] bottom_layer top_layer
  set route_args [list -output_drc $drc_report -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1]
  set rounds [repair_antenna_margin 9_eco $results/reports/9_eco.antenna_margin.rpt \
    $routed_antenna_margin 3 sg13g2_antennanp {sg13g2_decap_8 sg13g2_decap_4} DECAP_ $route_args]
  puts "antenna 9_eco: $rounds rounds of repair to $routed_antenna_margin % under the limits"
}

# ==========================================================================
# Checks and save
# ==========================================================================

set markers [count_route_markers $results/reports/9_eco.check.rpt]
puts "router 9_eco: $markers violations"
set antennas [check_antennas -report_file $results/reports/9_eco.antenna.rpt]
puts "antenna 9_eco: $antennas nets"

# An unchanged database goes on as the router wrote it. The copies get
# the time of this run, since make would take the router's older time
# for a stage that never ran.
if {$edited} {
  check_supplies [list $power_net $ground_net]
  save_stage $results 9_eco
  extract_routed $platform $results/9_eco $rc_scales
} else {
  foreach kind {odb def} {
    file copy -force $results/9_droute.$kind $results/9_eco.$kind
    file mtime $results/9_eco.$kind [clock seconds]
  }
  puts "saved stage 9_eco, unchanged from 9_droute"
}
report_eco_figures $results 9_eco $corners $report_path_count $test_ports $constraints
