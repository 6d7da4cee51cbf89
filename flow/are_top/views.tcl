# ============================================================================
# views.tcl  Abstract and timing view of the placed partition
# ============================================================================

source $::env(FLOW_DIR)/common/kit.tcl

set corner $::env(VIEW_CORNER)
set_thread_count $::env(THREADS)
source $kit_dir/liberty_suppressions.tcl

# One corner a session, since with several loaded every view takes the slow
# clock-to-output.
foreach lib [kit_libs $corner] {
  read_liberty $lib
}
read_liberty $kit_macro_lib
read_db $::env(VIEW_DB)

# The SDC comes without set_driving_cell, which the model would otherwise
# count into every arc.
read_sdc $::env(VIEW_SDC)
source $kit_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name are_port_[string tolower $corner] $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
