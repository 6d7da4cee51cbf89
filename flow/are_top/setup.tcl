# ============================================================================
# setup.tcl  Views and settings of the top level
# ============================================================================

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
source $::env(FLOW_DIR)/common/setup.tcl

set platform $kit_dir
read_liberty $::env(PORT_LIB)

proc read_physical {} {
  global kit_tech_lef kit_cell_lefs
  read_lef $kit_tech_lef
  foreach lef $kit_cell_lefs {
    read_lef $lef
  }
  read_lef $::env(PORT_LEF)
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set partition_cell  are_port
set channel         10.0
set spine_height    120.0
set keepout_size    40.0
set west_pin_layer  M4
set link_pin_layer  M5

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------

# Top signals stay on M1 to M7, since M8 and M9 carry the supply alone.
set min_routing_layer M2
set max_routing_layer M7
set place_density     0.55

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The TAP is never scanned. The top's four chains are numbered after the
# partitions' 48.
set scan_chain_count 4
set scan_chain_base  48
set scan_keep        {^u_tap\.}
set scan_chain_file  $build_dir/scan_chains.txt
