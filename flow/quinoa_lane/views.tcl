# ==========================================================================
# views.tcl
# Lane hand-off views from the finished database
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/corners.tcl
source $flow_dir/common/abstract.tcl

set view       [flow_env FLOW_STEP lef]
set handoff    [flow_env LANE_HANDOFF build/quinoa_lane/handoff]
set view_spefs $results/views/$design
file mkdir $handoff [file dirname $view_spefs]

flow_require_file $results/10_finish.odb "database of stage 10_finish"
read_db $results/10_finish.odb

# Cell corners with the SRAM corner read beside each, and the factor on
# the nominal extraction's capacitance
set view_corners {
  slow_1p08V_125C   {slow_1p08V_125C  1.12}
  typ_1p20V_25C     {typ_1p20V_25C    1.00}
  fast_1p32V_m40C   {fast_1p32V_m55C  0.88}
}

# ==========================================================================
# Abstract
# ==========================================================================

if {$view eq "lef"} {
  write_block_abstract $handoff/$design.lef {Metal1 Metal2 Metal3 Metal4} Metal5 \
    [list $power_net $ground_net] [metal5_open_edge]

# ==========================================================================
# Parasitics of the timing views and netlists
# ==========================================================================

# The timing views are written on the router's own extraction, which the
# top's layout of release 1.1 was built against. Views written on the
# open extraction of the hand-off SPEF files change the top's layout.
} elseif {$view eq "spef"} {
  set scales [dict map {corner views} $view_corners {lindex $views 1}]
  write_corner_spefs $platform/IHP_rcx_patterns.rules $view_spefs $scales
  file delete $view_spefs.nominal.spef
  puts "parasitics: [join [lmap corner [dict keys $scales] {format %s.%s.spef $view_spefs $corner}] {, }]"

# The netlist leaves out the fill and decap cells, which have no function.
} elseif {$view eq "netlist"} {
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $handoff/$design.v
  puts "netlist: $handoff/$design.v"

# The physical netlist keeps every cell that the GDS holds, fill, decap
# and antenna diodes included, with the supply pins, for LVS.
} elseif {$view eq "physical"} {
  write_verilog -include_pwr_gnd $handoff/$design.physical.v
  puts "physical netlist: [llength [[ord::get_db_block] getInsts]] cells, $handoff/$design.physical.v"

# ==========================================================================
# Timing view of one corner
# ==========================================================================

# Each corner is written in a session of its own, because with several
# corners loaded every view takes the slow corner's delays. The driving
# cell lines are left out, since the model would count the port driver
# into every arc.
} elseif {[dict exists $view_corners $view]} {
  read_liberty $platform/lib/sg13g2_stdcell_$view.lib
  set sram_lib $macro_libs/${sram_master}_[lindex [dict get $view_corners $view] 0].lib
  flow_require_file $sram_lib "run-time Liberty of $sram_master"
  read_liberty $sram_lib

  set ::clock_tree_built 1
  read_constraints $constraints {set_driving_cell}
  set_propagated_clock [all_clocks]
  set spef $view_spefs.$view.spef
  flow_require_file $spef "parasitics of $view"
  read_spef $spef

  set lib $handoff/${design}_$view.lib
  write_timing_model -library_name ${design}_$view -cell_name $design $lib
  flow_require_file $lib "timing view"
  puts "timing view: $lib, propagated clocks and extracted parasitics"

} else {
  error "unknown view $view, expected lef, spef, netlist, physical or one of [dict keys $view_corners]"
}
