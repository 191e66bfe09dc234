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

# The lanes are read as hardened blocks, by their abstract and their
# timing view of the loaded corner.
set design       quinoa_mbe
set netlist      [flow_env TOP_NETLIST   build/quinoa_mbe/synth.v]
set constraints  [flow_env TOP_SDC       constraints/quinoa_mbe.func.sdc]
set results      [flow_env TOP_PNR       build/quinoa_mbe/pnr]
set lane_lef     [flow_env LANE_ABSTRACT build/quinoa_lane/pnr/quinoa_lane.lef]
set macro_libs   [flow_env LANE_VIEWS    build/quinoa_lane/pnr]
set platform     $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner       slow_1p08V_125C
set lane_master  quinoa_lane
set macros       [list $lane_master]

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

# Two columns of two lanes with the spine between them. The spine keeps
# the width of the outline at RTL freeze (floorplan.tcl). Widths stay whole
# sites (0.48 um) and heights whole tracks (0.42 um), so that mirrored
# lanes stay on the tracks.
set spine_width         619.20
set spine_utilization   0.70
set lane_gap            26.88
set edge_margin_x       20.16
set edge_margin_y       20.16
set core_margin_x       4.80
set core_margin_y       3.78
set row_height          3.78
set lane_halo           2.00
set site                CoreSite

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# Window load enters at the north edge of the spine and pixels leave at
# its south edge. AHB, tile commands, clocks, resets and the test port
# enter at the west edge, on Metal5 over 200 um centred on the gap between
# the western lanes, and run east in the gap and over the lanes.
set north_layer         Metal4
set south_layer         Metal4
set west_layer          Metal5
set north_track         0.48
set west_track          0.42
set west_span           200.0
set pin_group_gap       10.0
set west_group_gap      4.2
set north_order         {load}
set south_order         {pixel}
set west_order          {ahb clock command test}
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
# edges. TopMetal2 carries no signal, so its straps are 20 um wide: at 10
# um the top's drop in the rate run was 0.813% of VDD, over its 0.8% share.
set power_net           VDD
set ground_net          VSS
set rail_width          0.44
set strap_tm1_width     4.0
set strap_tm1_pitch     100.0
set strap_tm1_offset    25.0
set strap_tm2_width     20.0
set strap_tm2_pitch     100.0
set strap_tm2_offset    25.0
set taps_per_edge       3

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

# Chains 0 to 15 pass through the lanes. The top's own chains are 16 to 18
# on clk and 19 on hclk. The synchronizers name their flops stage_one and
# stage_two, and each first stage is followed on its chain by its own
# second stage, so that it feeds nothing else.
set scan_enable_port    scan_en
set scan_in_port        scan_in
set scan_out_port       scan_out
set scan_chains         {clk {16 17 18} hclk {19}}
set scan_strip_width    40.0
set sync_stages         {.stage_one .stage_two}

# The core reset synchronizer drives the reset of every core register, so
# its two flops stay out of the chains. With rst_n held high they hold 1
# through shift, and rst_n alone resets the core in test.
set scan_excluded       {u_reset_sync.stage_*}

# --------------------------------------------------------------------------
# Clock root
# --------------------------------------------------------------------------

# The RTL's five root gates, apart from the leaf gates of synthesis
set root_gate_pattern   {u_clock_root.*}

# Gap between a tie cell and its one load
set tie_separation      1.0

# The test controls are constants under case analysis, which hides their
# trees' slew from the flow's repairs, while sign-off extracts and checks
# them as any other net. Their trees keep a fifth of each slew limit in
# hand for the detailed route.
set test_ports          {scan_en test_mode}
set test_slew_margin    20

# Slew that the global route's repair holds every signal net to, 30%
# below the constraints' 1.0 ns. The routed estimate reads long wires low:
# a 1.6 mm net that it held under 0.8 ns read 0.972 ns in sign-off's
# extraction and 0.997 ns with the metal fill grounded (run 13).
set routed_slew_target  0.7

# --------------------------------------------------------------------------
# Placement and routing resources
# --------------------------------------------------------------------------

# Top signals may use TopMetal1. TopMetal2 carries power alone.
set signal_layers       Metal2-TopMetal1
set track_layers        {Metal1 Metal2 Metal3 Metal4 Metal5}
set layer_adjustments   {Metal2 0.65 Metal3 0.15 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set place_density       0.65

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

# Repairs start where the extracted design misses, and then aim past the
# limit, with the lane's margins. Sign-off read the top's hold 7 ps over
# the flow's and setup 94 ps over it in run 11, and the AHB input wire's
# slew 4% over it. Setup is repaired where it is under 0.6 ns as well,
# since the transform unit's paths came out of routing with 0.55 ns in
# run 24, against 0.635 ns at sign-off in run 21.
set eco_setup_margin    0.6
set eco_hold_margin     0.03
set eco_slew_margin     10
