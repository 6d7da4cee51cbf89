# ============================================================================
# late_setup.tcl  Top settings from the clock tree to GDS
# ============================================================================

# These stages repair hold at the fast corner, so the partition's view is
# read for each corner, where setup.tcl reads the slow one alone.
if {![info exists flow_corners]} {
  set flow_corners {SS FF}
}
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
source $::env(FLOW_DIR)/common/setup.tcl

set platform $kit_dir
if {[llength $flow_corners] > 1} {
  read_liberty -corner SS $::env(PORT_LIB)
  read_liberty -corner FF $::env(PORT_LIB_FF)
} else {
  read_liberty $::env(PORT_LIB)
}

set partition_cell are_port

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Top signals stay on M2 to M7. M7 is the only layer over a partition.
set min_routing_layer   M2
set max_routing_layer   M7
set min_clock_layer     M4
set guide_top_layer     M8
# M2 and M3 carry most of the spine's pin access and crowd first: run 12's
# detailed route, from a global route at 0.10 (0.25 on M2), still had 6,655
# markers after six iterations, most of them on M2 and M3. Taking half of
# M2 and a third of M3 from the global router moves wires to M4 to M7,
# which were 7% to 29% used, and still routes with no overflow.
set route_adjustment    0.10
set route_adjustment_m2 0.50
set route_adjustment_m3 0.35
set route_hold_margin   15
set rcx_rules           $kit_dir/rcx_patterns.rules
set fill_cells          {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L
                         DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The partition's registers see its clk pin about 358 ps later at SS
# (376 ps with the late derate, as its view states), so the top's own
# registers are made late by that much against the partition pins.
set port_insertion_ss  358.0
set clock_delay_cell   BUFx4_ASAP7_75t_L
set clock_branch_cell  BUFx12f_ASAP7_75t_L
set gate_delay_cell    BUFx4_ASAP7_75t_L
set gate_delay_step    18
set gate_delay_rounds  8

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chain_count 4
set scan_chain_base  48
set scan_chain_file  $build_dir/scan_chains.txt
