# ============================================================================
# views.tcl  Abstract and timing model of the routed partition
# ============================================================================

# One corner a session: with several loaded, every model takes the slow
# clock-to-output.
set corner $::env(VIEW_CORNER)
source $::env(FLOW_DIR)/common/kit.tcl
set build_dir $::env(BUILD_DIR)
set view_dir  $build_dir/views
set_thread_count $::env(THREADS)

foreach lib [kit_libs $corner] {
  read_liberty $lib
}
read_liberty $kit_macro_lib
read_db $build_dir/6_final.odb

# The SDC comes without set_driving_cell, which the model would otherwise
# count into every arc.
read_sdc $view_dir/are_port.view.sdc
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $view_dir/are_port.view.sdc
read_spef $build_dir/6_final.spef

set library are_port_[string tolower $corner]
write_timing_model -library_name $library $view_dir/$library.lib
puts "views: $library.lib written"

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  puts "views: [file tail $::env(VIEW_LEF)] written"
}
