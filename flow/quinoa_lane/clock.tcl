# ==========================================================================
# clock.tcl
# Lane spares, clock tree and timing repair
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/corners.tcl
source $flow_dir/common/spares.tcl
source $flow_dir/common/trees.tcl

open_corner_stage $results 6_dplace $platform $timing_corners $macros $macro_libs $constraints 0
set_routing_layers -signal $signal_layers

# ==========================================================================
# Port buffers
# ==========================================================================

# Every switching port meets a buffer of its own, so that its load and
# drive do not change with the logic behind it. The static test controls
# and the clock are left as they are.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

# ==========================================================================
# Spare cells
# ==========================================================================

# One group is about 250 um2 with its ties. A grid of 190 um puts every
# flop within 134 um of a group centre, which leaves room for the
# legalizer under the limit of 150 um.
set spare_pitch       190.0
set spare_reach       150.0
set spare_tie_fanout  8
set spare_high_pins   {RESET_B}
set spare_cells {
  sg13g2_inv_1      2
  sg13g2_inv_4      1
  sg13g2_buf_4      1
  sg13g2_nand2_1    2
  sg13g2_nor2_1     2
  sg13g2_a21oi_1    1
  sg13g2_o21ai_1    1
  sg13g2_mux2_1     1
  sg13g2_xor2_1     1
  sg13g2_dfrbpq_1   2
}

insert_spare_groups $spare_prefix $spare_cells $spare_high_pins clk \
  $spare_pitch $spare_reach $macro_halo $spare_tie_fanout
detailed_placement
report_spares $spare_prefix 7_clock_spares

# ==========================================================================
# Clock tree
# ==========================================================================

# Each buffer drives at most 8 pins, the kit's fanout limit, which binds
# clocks too. The skew bound keeps the tree from spending skew on data
# paths, and lies under the 0.3 ns that port registers may stray from the
# mean arrival.
set clock_fanout      8
set clock_skew_limit  0.20

clock_tree_synthesis -sink_clustering_size $clock_fanout -max_skew $clock_skew_limit
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set tree [port_tree clk]
puts [format "clock tree      %d cells, %d sinks, largest fanout %d, %d levels" \
  [dict get $tree cells] [dict get $tree loads] [dict get $tree fanout] [dict get $tree depth]]
if {[dict get $tree fanout] > $clock_fanout} {
  error "a clock net drives [dict get $tree fanout] pins, over the limit of $clock_fanout"
}
puts "clock gates     [check_clock_gates clk $scan_enable_port] inside the tree, test enable on $scan_enable_port"

# The scan enable reaches every flop and gate through its own tree, which
# the placement repair built.
set enable_tree [port_tree $scan_enable_port]
puts [format "scan_en tree    %d buffers, %d sinks, largest fanout %d, %d levels" \
  [dict get $enable_tree cells] [dict get $enable_tree loads] [dict get $enable_tree fanout] \
  [dict get $enable_tree depth]]
if {[dict get $enable_tree fanout] > $clock_fanout} {
  error "a $scan_enable_port net drives [dict get $enable_tree fanout] pins, over the limit of $clock_fanout"
}

# ==========================================================================
# Timing repair behind the tree
# ==========================================================================

# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints $constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_timing $results 7_clock_tree slow [dict keys $timing_corners] $report_path_count

# Hold into the SRAMs' inputs needs a tenth of a nanosecond more than
# the library asks, so the margin is set for every end.
set hold_margin 0.10

repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# ==========================================================================
# Checks and save
# ==========================================================================

estimate_parasitics -placement
check_macros
check_supplies [list $power_net $ground_net]
check_endpoints
report_utilization 7_clock
report_spares $spare_prefix 7_clock
report_limits 7_clock
report_corner_timing $results 7_clock slow [dict keys $timing_corners] $report_path_count
save_stage $results 7_clock
