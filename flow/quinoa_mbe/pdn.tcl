# ==========================================================================
# pdn.tcl
# Top power grid on TopMetal1 and TopMetal2
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage $results 1_floorplan $platform $corner $macros $macro_libs $constraints

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------

add_global_connection -net $power_net  -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power $power_net -ground $ground_net

# --------------------------------------------------------------------------
# Die grid
# --------------------------------------------------------------------------

define_pdn_grid -name top -pins TopMetal2

add_pdn_stripe -grid top -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $strap_tm1_width \
  -pitch $strap_tm1_pitch -offset $strap_tm1_offset
add_pdn_stripe -grid top -layer TopMetal2 -width $strap_tm2_width \
  -pitch $strap_tm2_pitch -offset $strap_tm2_offset

# Via stacks of four cuts leave Metal2 and Metal4 most of their tracks
# under each TopMetal1 strap. Full stacks closed the west margin beside the
# gap, where the west ports' wires turn.
add_pdn_connect -grid top -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# --------------------------------------------------------------------------
# Lane supply pins
# --------------------------------------------------------------------------

# The lanes' pins are their Metal5 straps, which the TopMetal1 straps
# cross. This grid draws nothing of its own.
define_pdn_grid -name lanes -macro -cells $lane_master -grid_over_boundary
add_pdn_connect -grid lanes -layers {Metal5 TopMetal1}

pdngen

check_supplies [list $power_net $ground_net] floorplan

# --------------------------------------------------------------------------
# Supply taps
# --------------------------------------------------------------------------

# Three points a net on its northmost and its southmost TopMetal2 strap,
# at a sixth, a half and five sixths of the die's width. They are written
# as sign-off's power sources.
set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getDieArea] dx]]
set taps  [open $results/taps.txt w]
foreach net [list $power_net $ground_net] {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
        lappend straps [ord::dbu_to_microns [expr {([$shape yMin] + [$shape yMax]) / 2}]]
      }
    }
  }
  set straps [lsort -real -unique $straps]
  if {[llength $straps] < 2} {
    error "net $net has [llength $straps] TopMetal2 straps"
  }
  set points {}
  foreach y [list [lindex $straps end] [lindex $straps 0]] {
    for {set tap 0} {$tap < $taps_per_edge} {incr tap} {
      set x [expr {$width * (2 * $tap + 1) / (2.0 * $taps_per_edge)}]
      lappend points [format {["TopMetal2", %.2f, %.2f]} $x $y]
    }
  }
  puts $taps "sources.$net = \[[join $points {, }]\]"
  puts "taps            $net: [llength $points] on TopMetal2 at y [lindex $straps end] and [lindex $straps 0] um"
}
close $taps

save_stage $results 2_pdn
