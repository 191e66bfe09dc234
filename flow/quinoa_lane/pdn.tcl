# ==========================================================================
# pdn.tcl
# Lane power grid from rails to Metal5 pins
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage $results 1_floorplan $platform $corner $macros $macro_libs $constraints

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------

add_global_connection -net $power_net  -pin_pattern {^VDD$}      -power
add_global_connection -net $ground_net -pin_pattern {^VSS$}      -ground
add_global_connection -net $power_net  -pin_pattern {^VDD!$}
add_global_connection -net $power_net  -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -power $power_net -ground $ground_net

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------

define_pdn_grid -name lane -pins Metal5

add_pdn_stripe -grid lane -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid lane -layer Metal4 -width $strap_m4_width \
  -pitch $strap_m4_pitch -offset $strap_m4_offset -snap_to_grid
add_pdn_stripe -grid lane -layer Metal5 -width $strap_m5_width \
  -pitch $strap_m5_pitch -offset $strap_m5_offset -snap_to_grid

add_pdn_connect -grid lane -layers {Metal1 Metal4}
add_pdn_connect -grid lane -layers {Metal4 Metal5}

# --------------------------------------------------------------------------
# SRAM supply pins
# --------------------------------------------------------------------------

# The SRAMs' VDD!, VDDARRAY! and VSS! run upright on Metal4 and are joined
# to the Metal5 straps that cross them. This grid draws no straps of its own.
define_pdn_grid -name sram -macro -cells $sram_master -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen

check_supplies [list $power_net $ground_net] floorplan
save_stage $results 2_pdn
