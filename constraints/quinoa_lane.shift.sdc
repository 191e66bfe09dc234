# ==========================================================================
# quinoa_lane.shift.sdc
# Lane partition constraints in scan shift
# ==========================================================================

# --------------------------------------------------------------------------
# Clock
# --------------------------------------------------------------------------

create_clock -name clk -period 40.0 [get_ports clk]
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

# Shift: the chains are enabled
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# --------------------------------------------------------------------------
# Electrical limits
# --------------------------------------------------------------------------

set_max_fanout     8    [current_design]
set_max_transition 1.0  [current_design]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
# The clock driver has a line of its own, which the timing views leave out.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
set_load         0.020 [all_outputs]

source [file join [file dirname [info script]] clock_arrival.tcl]
set core [at_mean_arrival clk]

# --------------------------------------------------------------------------
# Chains
# --------------------------------------------------------------------------

# The top gives its scan ports 8.0 ns each way. The lane's chain ends reach
# them across the spine and the top's wiring in up to 2 ns more.
set_input_delay  {*}$core -max 10.0 [get_ports scan_in*]
set_input_delay  {*}$core -min 0.0  [get_ports scan_in*]
set_output_delay {*}$core -max 10.0 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0  [get_ports scan_out*]

# --------------------------------------------------------------------------
# Spine ports
# --------------------------------------------------------------------------

# The functional budgets stay as they are.
set spine_inputs [get_ports {load_valid load_first load_slot* load_data*
                             work_valid work_data* pixel_ready bist_start
                             test_mode scan_en}]
set_input_delay {*}$core -max 1.5 $spine_inputs
set_input_delay {*}$core -min 0.0 $spine_inputs

set_input_delay {*}$core -max 2.5 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]

set spine_outputs [get_ports {load_ready work_credit work_release work_release_slot*
                              pixel_valid pixel_data* bist_done bist_fail busy}]
set_output_delay {*}$core -max 2.5 $spine_outputs
set_output_delay {*}$core -min 0.0 $spine_outputs
