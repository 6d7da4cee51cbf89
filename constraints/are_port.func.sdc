# ============================================================================
# are_port.func.sdc  Port partition, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds the scan enable low, so every scan flop captures D.
set_case_analysis 0 [get_ports scan_en]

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
# Link ports (outer edge)
# ----------------------------------------------------------------------------

# The link pins join the top's die-edge pins by wire across the 10 um
# channel. The top's 400 ps budget at its pins plus 40 ps for that wire and
# the top's port buffer gives 440 ps at these pins, in and out.
set link_inputs  [get_ports {link_rx_valid link_rx_flit[*] link_rx_meta[*] link_tx_credit}]
set link_outputs [get_ports {link_rx_credit link_tx_valid link_tx_flit[*] link_tx_meta[*]}]

set_input_delay  {*}$outside -max 440 $link_inputs
set_input_delay  {*}$outside -min 0   $link_inputs
set_output_delay {*}$outside -max 440 $link_outputs
set_output_delay {*}$outside -min 0   $link_outputs

# ----------------------------------------------------------------------------
# Crossbar, configuration, control and MBIST ports (inner edge)
# ----------------------------------------------------------------------------

# These ports run to registers of the top at the partition's edge of the
# spine. The top keeps 400 ps of the cycle for its register, port buffer and
# wire, and the partition has the rest.
#
# rst_n shares the budget but not the edge: its pin sits at the middle of
# the outer edge, beside clk. The top's reset pipeline register drives it
# through the reset tree and a buffer of its own at the spine's edge,
# straight under the pin, and from there one wire crosses the partition's
# 86 um on M7, where no cell stands. By the kit's RC figures that wire is
# about 1.1 kOhm and 13 fF, under 20 ps behind the buffer by an Elmore
# estimate, so the 400 ps are spent in the spine as for the inner ports.
set inner_inputs [get_ports {rst_n xbar_in_valid xbar_in_flit[*] xbar_in_tag[*] xbar_out_credit
                             cfg_* ctl_start ctl_abort ctl_grant_valid[*] ctl_grant_step[*]
                             mbist_start}]
set inner_outputs [get_ports {xbar_in_credit xbar_out_valid xbar_out_flit[*] xbar_out_tag[*]
                              xbar_out_dest[*] ctl_done ctl_error ctl_resv_valid ctl_resv_step[*]
                              mbist_done mbist_fail[*]}]

set_input_delay  {*}$outside -max 400 $inner_inputs
set_input_delay  {*}$outside -min 0   $inner_inputs
set_output_delay {*}$outside -max 400 $inner_outputs
set_output_delay {*}$outside -min 0   $inner_outputs

# ----------------------------------------------------------------------------
# Scan ports (inner edge)
# ----------------------------------------------------------------------------

set scan_inputs  [get_ports {test_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$outside -max 400 $scan_inputs
set_input_delay  {*}$outside -min 0   $scan_inputs
set_output_delay {*}$outside -max 400 $scan_outputs
set_output_delay {*}$outside -min 0   $scan_outputs
