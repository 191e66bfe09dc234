# ==========================================================================
# views.tcl
# Top hand-off views from the finished database
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/abstract.tcl

set view    [flow_env FLOW_STEP lef]
set handoff [flow_env TOP_HANDOFF build/quinoa_mbe/handoff]
file mkdir $handoff

flow_require_file $results/10_finish.odb "database of stage 10_finish"
read_db $results/10_finish.odb

set view_corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}

# ==========================================================================
# Abstract
# ==========================================================================

# Signal routing reaches TopMetal1, and the TopMetal2 straps are the
# supply pins.
if {$view eq "lef"} {
  write_block_abstract $handoff/$design.lef {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} TopMetal2 \
    [list $power_net $ground_net]

# ==========================================================================
# Physical netlist
# ==========================================================================

# Every cell that the GDS holds, fill, decap and antenna diodes included,
# with the supply pins, for LVS. The lanes stay instances of their own
# physical netlist.
} elseif {$view eq "physical"} {
  write_verilog -include_pwr_gnd $handoff/$design.physical.v
  puts "physical netlist: [llength [[ord::get_db_block] getInsts]] cells, $handoff/$design.physical.v"

# ==========================================================================
# Timing view of one corner
# ==========================================================================

# Each corner is written in a session of its own, with the lane's own
# view of that corner, and without the driving cell lines, as for the
# lane.
} elseif {$view in $view_corners} {
  read_liberty $platform/lib/sg13g2_stdcell_$view.lib
  set lane_lib $macro_libs/${lane_master}_$view.lib
  flow_require_file $lane_lib "timing view of $lane_master"
  read_liberty $lane_lib

  set ::clock_tree_built 1
  read_constraints $constraints {set_driving_cell}
  set_propagated_clock [all_clocks]
  set spef $handoff/$design.$view.spef
  flow_require_file $spef "parasitics of $view"
  read_spef $spef

  set lib $handoff/${design}_$view.lib
  write_timing_model -library_name ${design}_$view -cell_name $design $lib
  flow_require_file $lib "timing view"
  puts "timing view: $lib, propagated clocks and extracted parasitics"

} else {
  error "unknown view $view, expected lef, physical or one of $view_corners"
}
