# ============================================================================
# are_top.shift.sdc  Top level, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Shift clock
# ----------------------------------------------------------------------------

create_clock -name tck -period 10000 [get_ports tck]
set_clock_uncertainty -setup 30 [get_clocks tck]
set_clock_uncertainty -hold  8  [get_clocks tck]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Test mode selects tck at both clock multiplexers and holds the reset
# synchronizers released. The scan enable high makes every scan flop
# capture SI and opens every clock gate.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set tap_outside [at_mean_arrival tck]

# ----------------------------------------------------------------------------
# Every data port against the shift clock
# ----------------------------------------------------------------------------

# Scan data and the quiet functional ports each get 4000 ps of the 10 ns
# shift cycle outside the block. The unused clock inputs and the resets are
# left out.
set shift_inputs [get_ports -filter "direction == input" {link_* s_axis_* m_axis_* apb_p* tms tdi scan_in[*]}]
set shift_outputs [all_outputs]

set_input_delay  {*}$tap_outside -max 4000 $shift_inputs
set_input_delay  {*}$tap_outside -min 0    $shift_inputs
set_output_delay {*}$tap_outside -max 4000 $shift_outputs
set_output_delay {*}$tap_outside -min 0    $shift_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# In this mode test_mode holds the outputs of all three reset synchronizers
# released, the TAP's included, so a reset pin reaches only its
# synchronizer's two flops and no reset acts on the logic. The bound keeps
# each reset within one shift cycle to its synchronizer, and hold is not
# checked on a signal that no clock launches.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n presetn trst_n}]
set_false_path -hold -from [get_ports {rst_n presetn trst_n}]
