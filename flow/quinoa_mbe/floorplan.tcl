# ==========================================================================
# floorplan.tcl
# Top die, lanes around the spine and port pins
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]

flow_require_file $netlist  "top netlist"
flow_require_file $lane_lef "lane abstract"
read_kit_lefs $platform $macros
read_lef $lane_lef
read_kit_libraries $platform $corner $macros $macro_libs
read_verilog $netlist
link_design $design
read_constraints $constraints

set block [ord::get_db_block]
set db    [ord::get_db]

# ==========================================================================
# Die
# ==========================================================================

set lane        [$db findMaster $lane_master]
set lane_width  [ord::dbu_to_microns [$lane getWidth]]
set lane_height [ord::dbu_to_microns [$lane getHeight]]

set areas      [planned_area $scan_flop_map]
set final_area [dict get $areas final]

set die_height [expr {2 * $edge_margin_y + 2 * $lane_height + $lane_gap}]
set rows       [expr {int(floor(($die_height - 2 * $core_margin_y) / 3.78))}]
set lane_area  [expr {4 * ($lane_width + 2 * $lane_halo) * ($lane_height + 2 * $lane_halo)}]
set steps 0
while 1 {
  set spine_width [expr {$spine_least + $steps * $spine_step}]
  set die_width   [expr {2 * $edge_margin_x + 2 * $lane_width + $spine_width}]
  set free_area   [expr {($die_width - 2 * $core_margin_x) * $rows * 3.78 - $lane_area}]
  if {$final_area <= $target_utilization * $free_area} {
    break
  }
  incr steps
}

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
                   [expr {$die_width - $core_margin_x}] [expr {$core_margin_y + $rows * 3.78}]] \
  -site      $site

make_cell_grid_tracks $track_layers
make_top_metal_tracks
set_routing_layers -signal $signal_layers

puts [format "die             %9.2f x %.2f um, lanes %.2f x %.2f um, spine %.2f um, gap %.2f um" \
  $die_width $die_height $lane_width $lane_height $spine_width $lane_gap]
puts [format "utilization     %12.1f %% of the free rows planned" [expr {100.0 * $final_area / $free_area}]]

# ==========================================================================
# Lanes
# ==========================================================================

# The first two lanes by name stand west of the spine, north and south.
# The last two stand east of it, mirrored so that their port edges face
# the spine.
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master} {
    lappend lanes [$inst getName]
  }
}
set lanes [lsort -dictionary $lanes]
if {[llength $lanes] != 4} {
  error "expected four $lane_master instances, found [llength $lanes]"
}

set west_x  $edge_margin_x
set east_x  [expr {$edge_margin_x + $lane_width + $spine_width}]
set south_y $edge_margin_y
set north_y [expr {$edge_margin_y + $lane_height + $lane_gap}]

place_macro -macro_name [lindex $lanes 0] -location [list $west_x $north_y] -orientation R0 -exact
place_macro -macro_name [lindex $lanes 1] -location [list $west_x $south_y] -orientation R0 -exact
place_macro -macro_name [lindex $lanes 2] -location [list $east_x $north_y] -orientation MY -exact
place_macro -macro_name [lindex $lanes 3] -location [list $east_x $south_y] -orientation MY -exact

cut_rows -halo_width_x $lane_halo -halo_width_y $lane_halo

# ==========================================================================
# Port pins
# ==========================================================================

set spine_low  [expr {$edge_margin_x + $lane_width}]
set spine_high [expr {$spine_low + $spine_width}]
set gap_middle [expr {$edge_margin_y + $lane_height + $lane_gap / 2.0}]

file delete $results/pins.txt
set groups [port_groups [concat $north_order $south_order $west_order] $pin_group_patterns]

place_pin_groups $groups $north_order north $north_layer 0.48 \
  $spine_low $spine_high $pin_group_gap $results/pins.txt
place_pin_groups $groups $south_order south $south_layer 0.48 \
  $spine_low $spine_high $pin_group_gap $results/pins.txt
place_pin_groups $groups $west_order west $west_layer 0.42 \
  [expr {$gap_middle - $west_span / 2}] [expr {$gap_middle + $west_span / 2}] \
  $pin_group_gap $results/pins.txt

# ==========================================================================
# Checks and save
# ==========================================================================

check_macros
report_utilization 1_floorplan
save_stage $results 1_floorplan
