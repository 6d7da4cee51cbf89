# ============================================================================
# are_top.func.sdc  Top level, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 1111  [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name tck  -period 10000 [get_ports tck]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode selects clk and pclk at the clock multiplexers and holds
# the scan enable low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
set core_outside [at_mean_arrival clk]
set apb_outside  [at_mean_arrival pclk]
set tap_outside  [at_mean_arrival tck]

# ----------------------------------------------------------------------------
# Core clock: torus links
# ----------------------------------------------------------------------------

set link_inputs  [get_ports {link_*_rx_valid link_*_rx_flit[*] link_*_rx_meta[*] link_*_tx_credit}]
set link_outputs [get_ports {link_*_rx_credit link_*_tx_valid link_*_tx_flit[*] link_*_tx_meta[*]}]

set_input_delay  {*}$core_outside -max 400 $link_inputs
set_input_delay  {*}$core_outside -min 0   $link_inputs
set_output_delay {*}$core_outside -max 400 $link_outputs
set_output_delay {*}$core_outside -min 0   $link_outputs

# ----------------------------------------------------------------------------
# Core clock: local stream
# ----------------------------------------------------------------------------

set stream_inputs  [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast s_axis_tuser[*] m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tuser[*]}]

set_input_delay  {*}$core_outside -max 560 $stream_inputs
set_input_delay  {*}$core_outside -min 0   $stream_inputs
set_output_delay {*}$core_outside -max 560 $stream_outputs
set_output_delay {*}$core_outside -min 0   $stream_outputs

# ----------------------------------------------------------------------------
# APB clock
# ----------------------------------------------------------------------------

set apb_inputs  [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

set_input_delay  {*}$apb_outside -max 4500 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# Test clock: TAP and scan
# ----------------------------------------------------------------------------

set tap_inputs [get_ports {tms tdi scan_in[*]}]

set_input_delay  {*}$tap_outside -max 4000 $tap_inputs
set_input_delay  {*}$tap_outside -min 0    $tap_inputs
set_output_delay {*}$tap_outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$tap_outside -min 0    [get_ports {scan_out[*]}]

# tdo is launched on the falling edge, so the 2000 ps outside leaves it
# 3000 ps from that edge to the pin.
set_output_delay {*}$tap_outside -max 2000 [get_ports tdo]
set_output_delay {*}$tap_outside -min 0    [get_ports tdo]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

set reset_ports [get_ports {rst_n presetn trst_n}]

# Each reset is asserted asynchronously and released through a reset
# synchronizer of its own domain. The bound keeps the assertion within one
# core cycle, and hold is not checked on a signal that no clock launches.
set_max_delay 1111 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# APB requests and MBIST start and done cross through two-flop synchronizers
# and a four-phase handshake. The bound of one core cycle keeps each
# crossing's delay below the handshake's settling time.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks tck]  -to [get_clocks clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks tck]

# STATUS crosses to pclk with the START and ABORT acknowledges, as a code and
# a Gray count that change at most one bit on a core clock edge. A read sees
# each bit old or new only while the skew between the bits stays below one
# core cycle, so the bound is half a cycle, with room for the capture window.
set_max_delay 555 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# Hold across unrelated clocks has no meaning.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks tck]  -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks tck]

# In this mode a scan output shows the last core flop of its chain and
# carries no data. It keeps a bound of one tck period less the outside
# delay, because the one-cycle bound from clk to tck above leaves it none.
set_max_delay 6000 -ignore_clock_latency -from [get_clocks clk] -to [get_ports {scan_out[*]}]

# Likewise a scan input reaches only scan flops, whose scan enable is held
# low here, but a partition's timing view keeps the arc to its core clock.
set_max_delay 6000 -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [get_clocks clk]
