# ==========================================================================
# setup.tcl
# Lane partition settings by stage
# ==========================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/session.tcl
source $flow_dir/common/tracks.tcl
source $flow_dir/common/pins.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/timing.tcl
source $flow_dir/common/sizing.tcl

set_thread_count 4

# --------------------------------------------------------------------------
# Design and kit
# --------------------------------------------------------------------------

set design       quinoa_lane
set netlist      [flow_env LANE_NETLIST build/quinoa_lane/synth.v]
set constraints  [flow_env LANE_SDC     constraints/quinoa_lane.func.sdc]
set results      [flow_env LANE_PNR     build/quinoa_lane/pnr]
set macro_libs   [flow_env LANE_KIT     build/kit]
set platform     $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner       slow_1p08V_125C
set sram_master  RM_IHPSG13_1P_256x48_c2_bm_bist
set macros       [list $sram_master]


# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

# The lane keeps the outline frozen at RTL freeze, 1,441.44 x 960.96 um, with
# its 16-item work queue. That takes 58% of the core at the planned area.
set target_utilization  0.585
set site                CoreSite

# The die is a whole number of 6.72 um by 10.08 um steps, so that it is
# exactly 1.5:1 and its edges lie on the routing tracks of both
# directions (16 tracks of 0.42 um, 21 of 0.48 um).
set outline_step_y      6.72
set outline_step_x      10.08
set core_margin_x       4.80
set core_margin_y       3.78
set row_height          3.78

# Macros stand against the north and south edges at the west end, far
# from the port edge. Their keep-out is cut from the rows.
set macro_halo          10.0
set macro_gap           9.6

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# Every port sits on the east edge, which faces the spine. Groups run from
# north to south, bits in ascending order, 20 um apart. A port takes the
# first group whose pattern matches it.
set pin_layer           Metal3
set pin_track           0.42
set pin_group_gap       20.0
set pin_group_order     {load work control pixel}
set pin_group_patterns  {
  load     {load_*}
  work     {work_*}
  pixel    {pixel_*}
  control  {*}
}

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------

# Metal4 straps, one every 50 um alternating VDD and VSS, tie the rails
# together. Metal5 straps cross the whole lane every 15 um, join the
# Metal4 straps and the SRAM supply pins, and are the lane's supply pins.
# The 30 um pitch of each net is under the 38.8 um height of the SRAM's
# VDD! pin, so every SRAM is crossed by both nets.
set power_net           VDD
set ground_net          VSS
set rail_width          0.44
set strap_m4_width      2.0
set strap_m4_pitch      100.0
set strap_m4_offset     25.0
set strap_m5_width      2.0
set strap_m5_pitch      30.0
set strap_m5_offset     7.5

# The make fragment sets the Metal5 bands along the north and south edges
# that the lane's abstract leaves open to the top, because the lane's
# Metal5 fill must keep out of the same bands.
proc metal5_open_edge {} {
  set edge [flow_env LANE_METAL5_OPEN ""]
  if {![string is double -strict $edge] || $edge <= 0} {
    error "LANE_METAL5_OPEN is not set to a width in um: '$edge'"
  }
  return $edge
}

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

set scan_enable_port    scan_en
set scan_in_port        scan_in
set scan_out_port       scan_out
set scan_chains         {clk {0 1 2 3}}
set scan_strip_width    40.0

# --------------------------------------------------------------------------
# Placement and routing resources
# --------------------------------------------------------------------------

# Metal1 is left to the cell pins and rails. Metal5 and TopMetal1 belong
# to the grid and the top's wires.
set signal_layers       Metal2-Metal4
set track_layers        {Metal1 Metal2 Metal3 Metal4 Metal5}
set layer_adjustments   {Metal2 0.65 Metal3 0.15 Metal4 0.15}
set place_density       0.60

# Slew that the global route's repair holds every signal net to, 30%
# below the constraints' 1.0 ns, as at the top
set routed_slew_target  0.7

# --------------------------------------------------------------------------
# Timing
# --------------------------------------------------------------------------

# On-chip variation, and the setup miss allowed at placement (5% of the
# period), which the tree and timing repair have to recover.
set ocv_derate          0.05
set placement_wns_limit -0.37
set report_path_count   20

# --------------------------------------------------------------------------
# ECO on the routed database
# --------------------------------------------------------------------------

# Repairs start only where the extracted design misses, and then aim past
# the limit. Sign-off read hold 6 ps under the flow's extraction in run 11
# and setup 87 ps over it, so hold keeps 30 ps in hand and setup none.
# Slew keeps a tenth of its limit, as a 1.7 mm wire at the top read 4%
# more in sign-off than in the flow.
set test_ports          {scan_en test_mode}
set eco_setup_margin    0.0
set eco_hold_margin     0.03
set eco_slew_margin     10
set eco_slew_target     0.78
