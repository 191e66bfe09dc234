# ==========================================================================
# quinoa_mbe.func.sdc
# Top level constraints in functional mode
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name clk  -period 7.407 [get_ports clk]
create_clock -name hclk -period 10.0  [get_ports hclk]

set_clock_uncertainty -setup 0.22 [get_clocks {clk hclk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk hclk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Functional mode: the test controls are held low by the chip.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# --------------------------------------------------------------------------
# Electrical limits
# --------------------------------------------------------------------------

# The transition limit is the SRAM's default, which is below the cells'.
set_max_fanout     8    [current_design]
set_max_transition 1.0  [current_design]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
# The clock driver has a line of its own, which the timing views leave out.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk hclk}]
set_load         0.010 [all_outputs]

source [file join [file dirname [info script]] clock_arrival.tcl]
set core   [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# --------------------------------------------------------------------------
# Window load, clk
# --------------------------------------------------------------------------

set window_inputs [get_ports {win_valid win_first win_tag* win_data*}]
set_input_delay {*}$core -max 3.3 $window_inputs
set_input_delay {*}$core -min 0.0 $window_inputs

# The ready leaves a register and takes the group's budget the other way.
set_output_delay {*}$core -max 3.3 [get_ports win_ready]
set_output_delay {*}$core -min 0.0 [get_ports win_ready]

# --------------------------------------------------------------------------
# Tile commands, clk
# --------------------------------------------------------------------------

set_input_delay {*}$core -max 3.7 [get_ports {cmd_valid cmd_data*}]
set_input_delay {*}$core -min 0.0 [get_ports {cmd_valid cmd_data*}]

set_output_delay {*}$core -max 3.7 [get_ports cmd_ready]
set_output_delay {*}$core -min 0.0 [get_ports cmd_ready]

# --------------------------------------------------------------------------
# Pixels, clk
# --------------------------------------------------------------------------

set_output_delay {*}$core -max 3.0 [get_ports {pix_valid pix_data*}]
set_output_delay {*}$core -min 0.0 [get_ports {pix_valid pix_data*}]

# The ready passes a few gates of the pixel merge into its output register,
# its skid entry and the lane grant registers, and takes the group's budget.
set_input_delay {*}$core -max 3.0 [get_ports pix_ready]
set_input_delay {*}$core -min 0.0 [get_ports pix_ready]

# --------------------------------------------------------------------------
# AHB-Lite, hclk
# --------------------------------------------------------------------------

# The fabric releases hresetn in step with hclk, so it has the AHB budget
# and its release is timed as recovery at every hclk register.
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize*
                           ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready hresetn}]
set_input_delay {*}$fabric -max 5.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs

set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_output_delay {*}$fabric -max 5.0 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# --------------------------------------------------------------------------
# Test port
# --------------------------------------------------------------------------

# The SRAM test result is read by the test controller on clk, with the
# pixel budget.
set_output_delay {*}$core -max 3.0 [get_ports {test_bist_done test_bist_fail*}]
set_output_delay {*}$core -min 0.0 [get_ports {test_bist_done test_bist_fail*}]

# The static test controls and the chains carry no data in this mode. They
# keep the window budget so that every port is constrained. Chain 19 is
# the hclk chain.
set core_scan_in  [delete_from_list [get_ports scan_in*]  [get_ports {scan_in[19]}]]
set core_scan_out [delete_from_list [get_ports scan_out*] [get_ports {scan_out[19]}]]
set_input_delay  {*}$core   -max 3.3 [get_ports {test_mode scan_en}]
set_input_delay  {*}$core   -min 0.0 [get_ports {test_mode scan_en}]
set_input_delay  {*}$core   -max 3.3 $core_scan_in
set_input_delay  {*}$core   -min 0.0 $core_scan_in
set_output_delay {*}$core   -max 3.3 $core_scan_out
set_output_delay {*}$core   -min 0.0 $core_scan_out
set_input_delay  {*}$fabric -max 5.0 [get_ports {scan_in[19]}]
set_input_delay  {*}$fabric -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$fabric -max 5.0 [get_ports {scan_out[19]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[19]}]

# --------------------------------------------------------------------------
# Asynchronous inputs
# --------------------------------------------------------------------------

# rst_n is asserted at any time and its release is synchronized. Its wire
# to the synchronizer is bounded by one core clock period, and hold is not
# checked against a clock it is not launched from.
set_max_delay 7.407 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# test_bist_start comes from the test controller on its own clock and is
# synchronized into clk. Bounded by one core clock period.
set_max_delay 7.407 -ignore_clock_latency -from [get_ports test_bist_start] \
    -to [get_cells u_clock_root.u_bist_sync.stage_one*]
set_false_path -hold -from [get_ports test_bist_start]

# The synchronizer's first stage needs a launch clock to count as
# constrained. The pixel budget stands in for the test controller's.
set_input_delay {*}$core -max 3.0 [get_ports test_bist_start]
set_input_delay {*}$core -min 0.0 [get_ports test_bist_start]

# --------------------------------------------------------------------------
# Crossings between hclk and clk
# --------------------------------------------------------------------------

# Every crossing ends in a two-flop synchronizer or in data qualified by
# one. Each is bounded by one core clock period from the launching clock
# pin, which keeps its delay well under the synchronizer's two cycles, and
# its hold is not checked between the unrelated clocks.

# Commit request into the core
set_max_delay 7.407 -ignore_clock_latency -from [get_cells u_ahb_slave.commit_request*] \
    -to [get_cells u_banks.u_request_sync.stage_one*]
set_false_path -hold -from [get_cells u_ahb_slave.commit_request*] \
    -to [get_cells u_banks.u_request_sync.stage_one*]

# Commit acknowledge back to the AHB side
set_max_delay 7.407 -ignore_clock_latency -from [get_cells u_banks.commit_acknowledge*] \
    -to [get_cells u_ahb_slave.u_acknowledge_sync.stage_one*]
set_false_path -hold -from [get_cells u_banks.commit_acknowledge*] \
    -to [get_cells u_ahb_slave.u_acknowledge_sync.stage_one*]

# Core reset state into the AHB side, from the core's reset synchronizer
set_max_delay 7.407 -ignore_clock_latency -from [get_cells u_reset_sync.stage_two*] \
    -to [get_cells u_ahb_slave.u_core_reset_sync.stage_one*]
set_false_path -hold -from [get_cells u_reset_sync.stage_two*] \
    -to [get_cells u_ahb_slave.u_core_reset_sync.stage_one*]

# AHB reset state into the core. The port already spends the AHB budget of
# 5.0 ns, so this bound is one hclk period.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports hresetn] \
    -to [get_cells u_banks.u_ahb_reset_sync.stage_one*]
set_false_path -hold -from [get_ports hresetn] \
    -to [get_cells u_banks.u_ahb_reset_sync.stage_one*]

# The staging bank and the commit's target bank are held still from the
# COMMIT write until the acknowledge returns, so the core reads them only
# once the synchronized request has qualified the copy.
set_max_delay 7.407 -ignore_clock_latency -from [get_cells {u_ahb_slave.staging* u_ahb_slave.commit_bank*}] \
    -to [get_clocks clk]
set_false_path -hold -from [get_cells {u_ahb_slave.staging* u_ahb_slave.commit_bank*}] \
    -to [get_clocks clk]
