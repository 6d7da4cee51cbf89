# ============================================================================
# are_port.shift.sdc  Port partition, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Shift clock
# ----------------------------------------------------------------------------

# The top's clock multiplexer feeds tck into clk in test mode.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode holds the scan enable high, so every scan flop captures SI and
# every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macro has only a typical view, so its own arcs get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Every port against the shift clock
# ----------------------------------------------------------------------------

# Scan data and the quiet functional ports run between the partition and
# the top's pins or registers, all clocked by tck. Each side gets 4000 ps of
# the 10 ns shift cycle.
set shift_inputs  [all_inputs -no_clocks]
set shift_outputs [all_outputs]

set_input_delay  {*}$outside -max 4000 $shift_inputs
set_input_delay  {*}$outside -min 0    $shift_inputs
set_output_delay {*}$outside -max 4000 $shift_outputs
set_output_delay {*}$outside -min 0    $shift_outputs
