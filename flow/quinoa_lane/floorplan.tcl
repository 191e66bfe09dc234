# ==========================================================================
# floorplan.tcl
# Lane outline, rows, macros and port pins
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]

flow_require_file $netlist "lane netlist"
read_kit_lefs $platform {}

# The SRAM's LEF gives five inputs their gate area on Metal3. The router
# then leaves out the Metal2 at those pins, which sign-off's antenna check
# counts, so the flow reads a copy with every gate area on Metal2.
flow_require_file $macro_libs/$sram_master.lef "run-time LEF of $sram_master"
read_lef $macro_libs/$sram_master.lef
read_kit_libraries $platform $corner $macros $macro_libs
read_verilog $netlist
link_design $design
read_constraints $constraints

set block [ord::get_db_block]
set db    [ord::get_db]

proc next_site {x width} {
  return [expr {ceil($x / $width - 1e-6) * $width}]
}

# ==========================================================================
# Outline
# ==========================================================================

# The outline is the netlist's cell area plus the growth that the later
# steps add, and the macros, at the target utilization.
set areas      [planned_area $scan_flop_map]
set final_area [dict get $areas final]
set macro_area [dict get $areas macros]
set cell_area  [dict get $areas cells]

# --------------------------------------------------------------------------
# Smallest outline at the target utilization
# --------------------------------------------------------------------------

set steps 1
while 1 {
  set die_width  [expr {$steps * $outline_step_x}]
  set die_height [expr {$steps * $outline_step_y}]
  set rows       [expr {int(floor(($die_height - 2 * $core_margin_y) / $row_height))}]
  set core_width [expr {$die_width - 2 * $core_margin_x}]
  set core_area  [expr {$core_width * $rows * $row_height}]
  if {$rows > 0 && ($final_area + $macro_area) <= $target_utilization * $core_area} {
    break
  }
  incr steps
}

set core_lx $core_margin_x
set core_ly $core_margin_y
set core_ux [expr {$die_width - $core_margin_x}]
set core_uy [expr {$core_margin_y + $rows * $row_height}]

puts [format "outline         %9.2f x %.2f um (%d steps), core %.2f x %.2f um" \
  $die_width $die_height $steps $core_width [expr {$rows * $row_height}]]
puts [format "utilization     %12.1f %% now, %.1f %% planned" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
  [expr {100.0 * ($final_area + $macro_area) / $core_area}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] \
  -site      $site

make_cell_grid_tracks $track_layers
set_routing_layers -signal $signal_layers

# ==========================================================================
# Macros
# ==========================================================================

# Half the SRAMs stand against the north edge with their pins facing
# south, the rest against the south edge, mirrored, with their pins facing
# north. Both rows start at the west edge of the core.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] == 0 || [llength $srams] % 2 != 0} {
  error "expected an even number of $sram_master instances, found [llength $srams]"
}

set sram       [$db findMaster $sram_master]
set sram_width [ord::dbu_to_microns [$sram getWidth]]
set sram_high  [ord::dbu_to_microns [$sram getHeight]]
set per_row    [expr {[llength $srams] / 2}]

set row_length [expr {$per_row * $sram_width + ($per_row - 1) * $macro_gap}]
if {$row_length > $core_ux - $core_lx} {
  error "the SRAM rows need $row_length um, the core is [expr {$core_ux - $core_lx}] um wide"
}

set north_y [expr {$core_ly + floor(($core_uy - $core_ly - $sram_high) / $row_height) * $row_height}]
set south_y $core_ly

# Each SRAM starts on a site, so that mirrored copies stay on the tracks.
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]

set x $core_lx
foreach name [lrange $srams 0 [expr {$per_row - 1}]] {
  place_macro -macro_name $name -location [list $x $north_y] -orientation R0 -exact
  set x [next_site [expr {$x + $sram_width + $macro_gap}] $site_width]
}

set x $core_lx
foreach name [lrange $srams $per_row end] {
  place_macro -macro_name $name -location [list $x $south_y] -orientation MX -exact
  set x [next_site [expr {$x + $sram_width + $macro_gap}] $site_width]
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ==========================================================================
# Port pins
# ==========================================================================

file delete $results/pins.txt
set groups [port_groups $pin_group_order $pin_group_patterns]
place_pin_groups $groups $pin_group_order east $pin_layer $pin_track \
  $core_ly $core_uy $pin_group_gap $results/pins.txt

# ==========================================================================
# Checks and save
# ==========================================================================

check_macros
save_stage $results 1_floorplan
