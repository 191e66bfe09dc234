# ==========================================================================
# quinoa_lane.func.sdc
# Lane partition constraints in functional mode
# ==========================================================================

# --------------------------------------------------------------------------
# Clock
# --------------------------------------------------------------------------

# The lane clock is the core clock after the lane's root gate in the spine.
create_clock -name clk -period 7.407 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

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

# Spine-side drivers, and the wire and register pins behind each output
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
# The clock driver has a line of its own, which the timing views leave out.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
set_load         0.020 [all_outputs]

# --------------------------------------------------------------------------
# Spine ports
# --------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_arrival.tcl]
set core [at_mean_arrival clk]

# Every data input comes from a spine register beside the port group:
# clock to output 0.5 ns, 200 um of wire with a buffer 0.5 ns, and up to
# 0.3 ns of skew between the spine's free clock and the lane's gated one,
# which gives 1.3 ns, taken as 1.5 ns.
set spine_inputs [get_ports {load_valid load_first load_slot* load_data*
                             work_valid work_data* pixel_ready bist_start}]
set_input_delay {*}$core -max 1.5 $spine_inputs
set_input_delay {*}$core -min 0.0 $spine_inputs

# The synchronized reset reaches the spine and all four lanes through one
# buffer tree, of which about 2 ns lie ahead of this port.
set_input_delay {*}$core -max 2.5 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]

# Every output but bist_done and bist_fail ends in a spine register beside
# the port group. The longest spine-side path is the pixel merge's
# round-robin grant: 0.5 ns of wire, 1.5 ns of logic, 0.2 ns of setup and
# 0.3 ns of skew, which gives 2.5 ns. bist_done and bist_fail reach the
# top's test_bist_done and test_bist_fail through logic alone, and 2.5 ns
# leaves the rest of the period to that wire and logic.
set spine_outputs [get_ports {load_ready work_credit work_release work_release_slot*
                              pixel_valid pixel_data* bist_done bist_fail busy}]
set_output_delay {*}$core -max 2.5 $spine_outputs
set_output_delay {*}$core -min 0.0 $spine_outputs

# --------------------------------------------------------------------------
# Test ports
# --------------------------------------------------------------------------

# The static test controls and the chains carry no data in this mode. They
# keep the spine budgets so that every port is constrained.
set_input_delay  {*}$core -max 1.5 [get_ports {test_mode scan_en scan_in*}]
set_input_delay  {*}$core -min 0.0 [get_ports {test_mode scan_en scan_in*}]
set_output_delay {*}$core -max 2.5 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
