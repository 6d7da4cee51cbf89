# ============================================================================
# view_derate.tcl  What the partition's timing view leaves out of the derates
# ============================================================================

# write_timing_model leaves set_timing_derate out: the partition's FF view
# written with the SDC's 5% early and late derates equals, byte for byte,
# the view written with them unset. Its setup and hold constraints at the
# input pins are those of an underated clock and data path inside the
# partition, and the top, which derates only its own cells and the
# view's delay arcs, reads hold at the link inputs about 12 ps better
# than flat timing (run 21). The figures below are what each input's
# constraints need on top of the view's: in a session of one corner, as
# views.tcl reads it, the input's worst hold and setup slack with the
# derates and with them unset; the difference is what the derates take
# from the paths inside the partition (the input delay itself is not
# derated). scripts/view_derate.py adds them to the view.
#
# Not yet on make's path: the views of every top stage would change, and
# with them every stage of the top that reads them.
#
# Writes VIEW_DERATE_OUT: one line an input, its name, then the hold
# slack derated and underated and the setup slack derated and underated,
# in ps.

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
read_sdc $view_dir/are_port.view.sdc
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $view_dir/are_port.view.sdc
read_spef $build_dir/6_final.spef

set ports [all_inputs]
set derated [dict create]
foreach port $ports {
  dict set derated [get_full_name $port] [list [get_property $port slack_min] [get_property $port slack_max]]
}
unset_timing_derate
set handle [open $::env(VIEW_DERATE_OUT).new w]
set lines 0
foreach port $ports {
  set name [get_full_name $port]
  lassign [dict get $derated $name] hold_derated setup_derated
  puts $handle [list $name $hold_derated [get_property $port slack_min] $setup_derated [get_property $port slack_max]]
  incr lines
}
close $handle
if {$lines == 0} {
  error "view_derate: no input port"
}
file rename -force $::env(VIEW_DERATE_OUT).new $::env(VIEW_DERATE_OUT)
puts "view_derate: $lines inputs written"
