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
# Scan
# ----------------------------------------------------------------------------

set scan_chain_count 8
set scan_chain_file  $::env(BUILD_DIR)/scan_chains.txt
