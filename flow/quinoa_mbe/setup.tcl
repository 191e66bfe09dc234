# ==========================================================================
# setup.tcl
# Top level settings by stage
# ==========================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/session.tcl
source $flow_dir/common/tracks.tcl
source $flow_dir/common/pins.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/timing.tcl
source $flow_dir/common/sizing.tcl
source $flow_dir/common/scan.tcl

set_thread_count 4

# --------------------------------------------------------------------------
# Design and kit
# --------------------------------------------------------------------------

set design       quinoa_mbe
set netlist      [flow_env TOP_NETLIST   build/quinoa_mbe/synth.v]
set constraints  [flow_env TOP_SDC       constraints/quinoa_mbe.func.sdc]
set results      [flow_env TOP_PNR       build/quinoa_mbe/pnr]
set lane_lef     [flow_env LANE_ABSTRACT build/quinoa_lane/pnr/quinoa_lane.lef]
set macro_libs   [flow_env LANE_KIT      build/kit]
set platform     $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner       slow_1p08V_125C
set lane_master  quinoa_lane
set macros       {}


# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

# The die is sized around the lanes: two columns of two lanes with the
# spine between them. The spine is widened in steps of 21 sites from its
# least width until the top's planned cell area fills the free rows to
# the target utilization. The spine and the gap stay whole tracks wide
# (0.48 um across, 0.42 um upright), so mirrored lanes stay on the tracks.
set target_utilization  0.53
set spine_least         299.52
set spine_step          10.08
set lane_gap            26.88
set edge_margin_x       20.16
set edge_margin_y       20.16
set core_margin_x       4.80
set core_margin_y       3.78
set lane_halo           2.0
set site                CoreSite

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# Window load and the core clock enter at the north edge of the spine,
# pixels leave at its south edge. AHB, tile commands and the test port
# enter at the west edge, on Metal5 over 200 um around the gap between
# the western lanes, and run east in the gap and over the lanes.
set north_layer         Metal4
set south_layer         Metal4
set west_layer          Metal5
set west_span           200.0
set pin_group_gap       10.0
set north_order         {clock load}
set south_order         {pixel}
set west_order          {ahb command test}
set pin_group_patterns  {
  clock    {clk rst_n}
  load     {win_*}
  pixel    {pix_*}
  ahb      {hclk hresetn ahb_*}
  command  {cmd_*}
  test     {*}
}

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------

# TopMetal1 straps run north to south over the whole die and reach the
# lanes' Metal5 pins. TopMetal2 straps run east to west and are fed at six
# taps a net, three on the outermost strap at each of the north and south
# edges.
set power_net           VDD
set ground_net          VSS
set rail_width          0.44
set strap_tm1_width     4.0
set strap_tm1_pitch     100.0
set strap_tm1_offset    25.0
set strap_tm2_width     10.0
set strap_tm2_pitch     100.0
set strap_tm2_offset    25.0
set taps_per_edge       3

# --------------------------------------------------------------------------
# Routing resources
# --------------------------------------------------------------------------

# Top signals may use TopMetal1. TopMetal2 carries power alone.
set signal_layers       Metal2-TopMetal1
set track_layers        {Metal1 Metal2 Metal3 Metal4 Metal5}
