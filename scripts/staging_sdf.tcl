# ==========================================================================
# staging_sdf.tcl
# Delays of the top's final netlist for simulation
# ==========================================================================

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "staging sdf: $name is not set"
  }
  return $::env($name)
}

foreach name {STAGING_CELLS STAGING_LANE_LIB STAGING_NETLIST STAGING_SPEF STAGING_SDC} {
  set path [setting $name]
  if {![file isfile $path] || [file size $path] == 0} {
    error "staging sdf: $name not found or empty: $path"
  }
}
set corner [setting STAGING_CORNER]
set sdf    [setting STAGING_SDF]

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

read_liberty $env(STAGING_CELLS)
read_liberty $env(STAGING_LANE_LIB)
read_verilog $env(STAGING_NETLIST)
link_design quinoa_mbe
read_spef $env(STAGING_SPEF)
read_sdc $env(STAGING_SDC)

# --------------------------------------------------------------------------
# SDF
# --------------------------------------------------------------------------

write_sdf -divider . -no_timestamp $sdf.part
file rename -force $sdf.part $sdf
puts "staging sdf: $corner, [llength [get_cells *]] cells, $sdf"

# --------------------------------------------------------------------------
# Reset arrival
# --------------------------------------------------------------------------

# Arrival from the ports, through the reset pins of the phase registers,
# for the run record. The clear arcs are timed, which they are not by
# default.
set sta_preset_clear_arcs_enabled 1
set_input_delay 0 -clock hclk [get_ports hresetn]

# Least and most arrival at the end pins, in ns
proc arrival_range {from to side} {
  set values {}
  foreach path [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 10000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend values [get_property [lindex [get_property $path points] end] arrival]
  }
  if {[llength $values] == 0} {
    error "staging sdf: no path from [get_full_name $from]"
  }
  set values [lsort -real $values]
  return [format "%d pins, %.3f to %.3f ns" [llength $values] [lindex $values 0] [lindex $values end]]
}

set reset_pins   [get_pins -hierarchical {u_ahb_slave.phase_*/RESET_B}]
set staging_data [get_pins -hierarchical {u_ahb_slave.staging*/D}]
puts "staging sdf: hresetn to the phase registers' resets, min: [arrival_range [get_ports hresetn] $reset_pins min]"
puts "staging sdf: hresetn to the phase registers' resets, max: [arrival_range [get_ports hresetn] $reset_pins max]"
puts "staging sdf: hresetn to the staging registers' inputs, min: [arrival_range [get_ports hresetn] $staging_data min]"
puts "staging sdf: hresetn to the staging registers' inputs, max: [arrival_range [get_ports hresetn] $staging_data max]"
