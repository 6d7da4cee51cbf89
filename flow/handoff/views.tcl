# ============================================================================
# views.tcl  Timing model and abstract of a routed level
# ============================================================================

source $::env(FLOW_DIR)/common/kit.tcl
source $kit_dir/liberty_suppressions.tcl

set corner  $::env(HANDOFF_CORNER)
set library $::env(HANDOFF_LIBRARY)
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------

# One corner a session, since with several loaded every model takes the
# slow delays.
foreach lib [kit_libs $corner] {
  read_liberty $lib
}

# The partition holds the register files. The top sees them only through
# the partition's model.
if {[info exists ::env(HANDOFF_PORT_LIB)]} {
  read_liberty $::env(HANDOFF_PORT_LIB)
} else {
  read_liberty $kit_macro_lib
}
read_db $::env(HANDOFF_DB)

# The SDC comes without set_driving_cell, which the model would otherwise
# count into every arc. It is read again once the clocks are propagated,
# so that the port budgets take their reference pins.
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

set started [clock seconds]
write_timing_model -library_name $library $::env(HANDOFF_LIB)
puts "handoff: [file tail $::env(HANDOFF_LIB)] written in [expr {[clock seconds] - $started}] s"

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {[info exists ::env(HANDOFF_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
  puts "handoff: [file tail $::env(HANDOFF_LEF)] written"
}
