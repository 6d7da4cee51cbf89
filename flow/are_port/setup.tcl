# ============================================================================
# setup.tcl  Port partition settings
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set floorplan_utilization 0.54
set floorplan_aspect      2.0
set core_margin           1.08

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# north is the outer long edge, south the inner one
set outer_edge_ports {clk rst_n link_*}
set inner_edge_ports {xbar_* cfg_* ctl_* mbist_* test_mode scan_*}
set pin_layer        M5
set pin_pitch_tracks 4

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Each macro stands at the west end of its quarter with its pin edge (the
# LEF's west edge) turned east, toward its two lanes.
set macro_cell        fakeregfile_128x64
set macro_orientation MY
set macro_count       4
set macro_pin_halo    3.0
set macro_halo        2.0

# ----------------------------------------------------------------------------
# Routing and placement
# ----------------------------------------------------------------------------

set min_routing_layer  M2
set max_routing_layer  M6
set place_density      0.64

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# delay in front of the clock gates, one buffer of about 18 ps at SS a round
set gate_delay_cell   BUFx4_ASAP7_75t_L
set gate_delay_step   18
set gate_delay_rounds 8

# ----------------------------------------------------------------------------
# Routing and sign-off repair
# ----------------------------------------------------------------------------

# Hold slack came out about 9 ps worse after extraction than on global-route
# parasitics, hence the margin there.
set route_adjustment    0.25
set route_adjustment_m2 0.40
set route_hold_margin   15
set eco_hold_margin     6

# The routed repair round (eco.tcl) repairs slew, setup and hold on the
# extracted wires and then routes every net again from a fresh global
# route: its earlier form, with an incremental global route, re-routed the
# whole block in a fresh session and the detailed router then met 700,000
# markers. Its slew and setup margins allow for the new route.
set eco_repair          1
set eco_slew_margin     10
set eco_setup_margin    10
set rcx_rules           $kit_dir/rcx_patterns.rules
set fill_cells          {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L
                         DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chain_count 8
set scan_chain_file  $::env(BUILD_DIR)/scan_chains.txt
