# ==========================================================================
# abstract.tcl
# Lane abstract and timing views for the top
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/abstract.tcl

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

# Timing views by cell corner, each with the SRAM corner read beside it
set view_corners {
  slow_1p08V_125C   slow_1p08V_125C
  typ_1p20V_25C     typ_1p20V_25C
  fast_1p32V_m40C   fast_1p32V_m55C
}
set closed_layers     {Metal1 Metal2 Metal3 Metal4}
set supply_pin_layer  Metal5

set stage [flow_env ABSTRACT_STAGE 6_dplace]
set view  [flow_env FLOW_STEP lef]
flow_require_file $results/$stage.odb "database of stage $stage"
read_db $results/$stage.odb

# ==========================================================================
# Abstract
# ==========================================================================

# Metal1 to Metal4 are closed over the whole lane. Metal5 is closed under
# the supply straps, which are also the supply pins, and over the middle,
# so that the top's wires cross the lane between the straps of the bands
# along its north and south edges.
if {$view eq "lef"} {
  write_block_abstract $results/$design.lef $closed_layers $supply_pin_layer \
    [list $power_net $ground_net] [metal5_open_edge]

# ==========================================================================
# Timing view of one corner
# ==========================================================================

# Each corner is written in a session of its own, because with several
# corners loaded every view takes the slow corner's delays. The driving
# cell lines are left out, since the model would count the port driver
# into every arc. The lane has no clock tree yet, so the view is written
# with ideal clocks.
} elseif {[dict exists $view_corners $view]} {
  read_liberty $platform/lib/sg13g2_stdcell_$view.lib
  set sram_lib $macro_libs/${sram_master}_[dict get $view_corners $view].lib
  flow_require_file $sram_lib "run-time Liberty of $sram_master"
  read_liberty $sram_lib
  read_constraints $constraints {set_driving_cell}
  source $flow_dir/common/layer_rc.tcl
  estimate_parasitics -placement

  set lib $results/${design}_$view.lib
  write_timing_model -library_name ${design}_$view -cell_name $design $lib
  flow_require_file $lib "timing view"
  puts "timing view: $lib, ideal clocks"

} else {
  error "unknown view $view, expected lef or one of [dict keys $view_corners]"
}
