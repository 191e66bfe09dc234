# ==========================================================================
# floorplan.tcl
# Top die, lanes around the spine and port pins
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]

flow_require_file $netlist  "top netlist"
flow_require_file $lane_lef "lane abstract"
read_kit_lefs $platform {}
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

# The lanes set the die's height: two lanes, the gap between them and a
# margin at each edge. The spine takes the top's own logic. Its width was
# derived at RTL freeze from the planned cell area at 60% of the spine's
# rows, which gave 619.20 um and a die of 3,542.40 x 1,989.12 um. The die
# area is a limit, so the spine keeps that width for later RTL, and the
# planned area must stay within 70% of its rows. Release 1.1's dispatcher
# plans to 791,532 um2, which would need 672.00 um at 60%, and fills 65.0%
# of the frozen spine. The planned area is the netlist's cell area with
# scan, trees and repair added (sizing.tcl). The free part of the spine is
# for the load bus, which crosses it to all four lane port groups, and for
# the transform unit's dense arithmetic.
set lane        [$db findMaster $lane_master]
set lane_width  [ord::dbu_to_microns [$lane getWidth]]
set lane_height [ord::dbu_to_microns [$lane getHeight]]

set areas      [planned_area $scan_flop_map]
set final_area [dict get $areas final]

set die_height  [expr {2 * $edge_margin_y + 2 * $lane_height + $lane_gap}]
set rows        [expr {int(floor(($die_height - 2 * $core_margin_y) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set spine_rows  [expr {($spine_width - 2 * $lane_halo) * $core_height}]
if {$final_area > $spine_utilization * $spine_rows} {
  error [format "floorplan: planned area %.0f um2 exceeds %.0f%% of the spine's %.0f um2 of rows" \
    $final_area [expr {100 * $spine_utilization}] $spine_rows]
}
set die_width   [expr {2 * $edge_margin_x + 2 * $lane_width + $spine_width}]

set core_lx $core_margin_x
set core_ly $core_margin_y
set core_ux [expr {$die_width - $core_margin_x}]
set core_uy [expr {$core_margin_y + $core_height}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] \
  -site      $site

make_cell_grid_tracks $track_layers
make_top_metal_tracks
set_routing_layers -signal $signal_layers

puts [format "die             %9.2f x %.2f um, lanes %.2f x %.2f um, spine %.2f um, gap %.2f um" \
  $die_width $die_height $lane_width $lane_height $spine_width $lane_gap]
puts [format "spine           %12.0f um2 planned over %.0f um2 of rows, %.1f %%" \
  $final_area [expr {($spine_width - 2 * $lane_halo) * $core_height}] \
  [expr {100.0 * $final_area / (($spine_width - 2 * $lane_halo) * $core_height)}]]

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

set spine_low  [expr {$edge_margin_x + $lane_width}]
set spine_high [expr {$spine_low + $spine_width}]
set west_x     $edge_margin_x
set east_x     $spine_high
set south_y    $edge_margin_y
set north_y    [expr {$edge_margin_y + $lane_height + $lane_gap}]
set gap_middle [expr {$edge_margin_y + $lane_height + $lane_gap / 2.0}]

place_macro -macro_name [lindex $lanes 0] -location [list $west_x $north_y] -orientation R0 -exact
place_macro -macro_name [lindex $lanes 1] -location [list $west_x $south_y] -orientation R0 -exact
place_macro -macro_name [lindex $lanes 2] -location [list $east_x $north_y] -orientation MY -exact
place_macro -macro_name [lindex $lanes 3] -location [list $east_x $south_y] -orientation MY -exact

# ==========================================================================
# Rows
# ==========================================================================

# Cells stand in the spine, in the gap between the western lanes, where
# the west ports' wires run east, and in the west margin beside those
# ports. The rest of the margins and the eastern gap get no rows.
#
# The gap's rows end on the first site of the spine's rows, since a hole
# of one site between them breaks the kit's pSD spacing (pSD.b).
set site_width  [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set spine_row_x [expr {$core_lx + ceil(($spine_low + $lane_halo - $core_lx) / $site_width - 1e-6) * $site_width}]
set row_boxes [list \
  [list $spine_row_x $core_ly [expr {$spine_high - $lane_halo}] $core_uy] \
  [list $core_lx [expr {$south_y + $lane_height + $lane_halo}] \
        $spine_row_x [expr {$north_y - $lane_halo}]] \
  [list $core_lx [expr {$gap_middle - $west_span / 2}] \
        [expr {$west_x - $lane_halo}] [expr {$gap_middle + $west_span / 2}]]]

set row_count 0
foreach row [$block getRows] {
  set box  [$row getBBox]
  set low  [ord::dbu_to_microns [$box yMin]]
  set high [ord::dbu_to_microns [$box yMax]]

  # stretches of this row inside the boxes, joined where they touch
  set spans {}
  foreach row_box $row_boxes {
    lassign $row_box x1 y1 x2 y2
    if {$low >= $y1 - 1e-6 && $high <= $y2 + 1e-6} {
      set from [expr {$core_lx + ceil(($x1 - $core_lx) / $site_width - 1e-6) * $site_width}]
      set to   [expr {$core_lx + floor(($x2 - $core_lx) / $site_width + 1e-6) * $site_width}]
      lappend spans [list $from $to]
    }
  }
  set joined {}
  foreach span [lsort -real -index 0 $spans] {
    if {[llength $joined] > 0 && [lindex $span 0] <= [lindex $joined end 1] + 1e-6} {
      lset joined end 1 [expr {max([lindex $joined end 1], [lindex $span 1])}]
    } else {
      lappend joined $span
    }
  }

  set site   [$row getSite]
  set orient [$row getOrient]
  set name   [$row getName]
  set y      [$box yMin]
  odb::dbRow_destroy $row
  set part 0
  foreach span $joined {
    lassign $span from to
    set sites [expr {int(round(($to - $from) / $site_width))}]
    if {$sites <= 0} {
      continue
    }
    odb::dbRow_create $block ${name}_$part $site \
      [ord::microns_to_dbu $from] $y $orient HORIZONTAL $sites [$site getWidth]
    incr part
    incr row_count
  }
}
puts "rows            $row_count in the spine, the western gap and the west margin"

# ==========================================================================
# Port pins
# ==========================================================================

file delete $results/pins.txt
set groups [port_groups [concat $north_order $south_order $west_order] $pin_group_patterns]

place_pin_groups $groups $north_order north $north_layer $north_track \
  $spine_low $spine_high $pin_group_gap $results/pins.txt
place_pin_groups $groups $south_order south $south_layer $north_track \
  $spine_low $spine_high $pin_group_gap $results/pins.txt
place_pin_groups $groups $west_order west $west_layer $west_track \
  [expr {$gap_middle - $west_span / 2}] [expr {$gap_middle + $west_span / 2}] \
  $west_group_gap $results/pins.txt

# ==========================================================================
# Checks and save
# ==========================================================================

# Synthesis ties every constant input to one cell of each level. Each
# load gets a tie cell of its own beside it, or design repair would build
# buffer trees across the die on nets that timing holds constant and
# never checks for slew.
repair_tie_fanout -separation $tie_separation sg13g2_tiehi/L_HI
repair_tie_fanout -separation $tie_separation sg13g2_tielo/L_LO

check_macros
report_utilization 1_floorplan
save_stage $results 1_floorplan
