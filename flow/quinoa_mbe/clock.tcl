# ==========================================================================
# clock.tcl
# Top root gates, clock trees and timing repair
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/corners.tcl
source $flow_dir/common/trees.tcl
source $flow_dir/common/branches.tcl
source $flow_dir/common/endpoints.tcl
source $flow_dir/common/spares.tcl
source $flow_dir/common/limits.tcl

# Each corner reads the lane view of its own cell corner, written in a
# session of its own.
set timing_corners {
  slow  {slow_1p08V_125C  slow_1p08V_125C}
  fast  {fast_1p32V_m40C  fast_1p32V_m40C}
}
set lane_views [dict create \
  slow [dict create $lane_master $macro_libs/${lane_master}_slow_1p08V_125C.lib] \
  fast [dict create $lane_master $macro_libs/${lane_master}_fast_1p32V_m40C.lib]]

open_corner_stage $results 6_dplace $platform $timing_corners $macros $macro_libs $constraints 0
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# ==========================================================================
# Port buffers
# ==========================================================================

# Every switching port meets a buffer of its own, so that its load and
# drive do not change with the logic behind it. The static test controls
# and the clocks are left as they are.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

# ==========================================================================
# Root gates
# ==========================================================================

# The clock root is the middle of the spine, halfway between the lane
# columns and level with the gap between north and south lanes. Each gate
# that hangs on clk is put a few microns from it towards its own loads.
set west_edge  1e18
set east_edge  0
set gap_low    0
set gap_high   1e18
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set west_edge [expr {min($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {max($east_edge, [$box xMin])}]
  }
  if {[$box yMin] > [[$block getDieArea] yCenter]} {
    set gap_high [expr {min($gap_high, [$box yMin])}]
  } else {
    set gap_low [expr {max($gap_low, [$box yMax])}]
  }
}
set root_x [expr {($west_edge + $east_edge) / 2}]
set root_y [expr {($gap_low + $gap_high) / 2}]

set gate_reach [ord::microns_to_dbu 6.0]
set gates [lmap gate [root_gates clk] {
  expr {[string match $root_gate_pattern [$gate getName]] ? $gate : [continue]}
}]
if {[llength $gates] != 5} {
  error "expected five root gates on clk, found [llength $gates]"
}
foreach gate $gates {
  set sum_x 0.0
  set sum_y 0.0
  set loads [net_sinks [[$gate findITerm GCLK] getNet]]
  foreach iterm $loads {
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + [$box xCenter]}]
    set sum_y [expr {$sum_y + [$box yCenter]}]
  }
  set toward_x [expr {$sum_x / [llength $loads] - $root_x}]
  set toward_y [expr {$sum_y / [llength $loads] - $root_y}]
  set length   [expr {max(1.0, hypot($toward_x, $toward_y))}]
  set x [expr {int($root_x + $gate_reach * $toward_x / $length)}]
  set y [expr {int($root_y + $gate_reach * $toward_y / $length)}]
  $gate setPlacementStatus PLACED
  $gate setLocation $x $y
}
detailed_placement

# The gates stay at the root through the tree and the repairs.
foreach gate $gates {
  $gate setPlacementStatus LOCKED
  lassign [$gate getLocation] x y
  puts [format "root gate       %-36s at %8.2f %8.2f um" [$gate getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# ==========================================================================
# Spare cells
# ==========================================================================

# The lane's groups of about 250 um2 on a grid of 190 um put every flop
# within 134 um of a group centre, under the 150 um that an ECO may reach.
# A centre over a lane moves to the nearest row beside it. Spare flops hang
# on the root clock net, so the tree reaches them.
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
  $spare_pitch $spare_reach $lane_halo $spare_tie_fanout
detailed_placement
check_placement
report_spares $spare_prefix 7_clock_spares

# ==========================================================================
# Clock trees
# ==========================================================================

# Each buffer drives at most 8 pins, the kit's fanout limit. The skew bound
# keeps the tree from spending skew on data paths. The lanes' clock pins
# are sinks with the latency of their views, against which the spine's own
# registers are balanced. Gates are not copied, so that every lane keeps one
# gate at the root and its whole branch behind it.
set clock_fanout      8
set clock_skew_limit  0.20

clock_tree_synthesis -sink_clustering_size $clock_fanout -max_skew $clock_skew_limit -no_gate_clones
set_propagated_clock [all_clocks]
estimate_parasitics -placement

foreach port {clk hclk} {
  set tree [port_tree $port]
  puts [format "clock tree      %-4s %d cells, %d sinks, largest fanout %d, %d levels" $port \
    [dict get $tree cells] [dict get $tree loads] [dict get $tree fanout] [dict get $tree depth]]
  if {[dict get $tree fanout] > $clock_fanout} {
    error "a $port net drives [dict get $tree fanout] pins, over the limit of $clock_fanout"
  }
}
set gate_counts [check_gate_roots {clk hclk} $scan_enable_port]
puts "clock gates     [dict get $gate_counts clk] on clk, [dict get $gate_counts hclk] on hclk, test enable on $scan_enable_port"

# Each lane's clock pin must be the only sink behind its own root gate.
set faults {}
dict for {branch iterms} [clock_branches clk] {
  set lane_pins [lmap iterm $iterms {
    expr {[[[$iterm getInst] getMaster] isBlock] ? [iterm_name $iterm] : [continue]}
  }]
  if {[llength $lane_pins] > 0 && ($branch eq "free" || [llength $iterms] != 1)} {
    lappend faults "branch $branch holds [join $lane_pins {, }] among [llength $iterms] sinks"
  }
}
if {[llength $faults] > 0} {
  flow_fail "lane clock branches" $faults
}

set enable_tree [port_tree $scan_enable_port]
puts [format "scan_en tree    %d buffers, %d sinks, largest fanout %d, %d levels" \
  [dict get $enable_tree cells] [dict get $enable_tree loads] [dict get $enable_tree fanout] \
  [dict get $enable_tree depth]]
if {[dict get $enable_tree fanout] > $clock_fanout} {
  error "a $scan_enable_port net drives [dict get $enable_tree fanout] pins, over the limit of $clock_fanout"
}

report_clock_branches clk [dict keys $timing_corners] $lane_views $results/reports/7_clock_tree.branches.txt

# ==========================================================================
# Timing repair behind the tree
# ==========================================================================

# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints $constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_timing $results 7_clock_tree slow [dict keys $timing_corners] $report_path_count

# Slew repair first, since the placement's timing repair left some
# buffered nets over the limit. Both repairs keep the logic's form. Hold
# keeps 80 ps in hand at every corner for the routed wires.
set hold_margin 0.08

# The test controls are constant under the mode's case analysis, so design
# repair would leave the slew of their trees unchecked. Their trees are
# repaired without it, and the constraints are then read again.
unset_case_analysis [get_ports $test_ports]
set test_nets [repair_port_trees $test_ports $test_slew_margin]
puts "electrical      $test_nets test control nets repaired with $test_slew_margin % of slew in hand"
read_constraints $constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup repair keeps every buffer, since taking out a buffer of the
# placement's repair left test_bist_start without a port buffer (run 11).
# It aims 0.7 ns past the limit. Without a margin it starts only where a
# path fails, and the transform unit's paths were left from 0.24 to
# 0.44 ns by a placement that met timing, against 0.68 ns in run 21.
set setup_margin 0.7
repair_design
repair_timing -setup -skip_pin_swap -skip_buffer_removal -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# ==========================================================================
# Checks and save
# ==========================================================================

estimate_parasitics -placement
check_macros
check_supplies [list $power_net $ground_net]
check_tree_endpoints
report_utilization 7_clock
report_spares $spare_prefix 7_clock
report_limits 7_clock
report_clock_branches clk [dict keys $timing_corners] $lane_views $results/reports/7_clock.branches.txt
report_clock_branches hclk [dict keys $timing_corners] $lane_views $results/reports/7_clock.hclk.txt
report_corner_timing $results 7_clock slow [dict keys $timing_corners] $report_path_count
save_stage $results 7_clock
