# ============================================================================
# eco3_shift.tcl  Shift-mode hold repair of the third repair round
# ============================================================================

# The second round's route changed the wires of about 8,500 nets, and the
# shift round before it had repaired hold on the wires before that route.
# Hold is repaired again in mode shift on the second round's extracted
# wires; the functional session (eco3.tcl) reads this database.

set flow_corners {SS FF}
source $::env(FLOW_DIR)/are_top/late_setup.tcl
source $::env(FLOW_DIR)/are_top/eco_track.tcl
source $::env(FLOW_DIR)/are_top/eco_insert.tcl
source $::env(FLOW_DIR)/are_top/eco_repair.tcl

read_db $build_dir/5_eco2.odb
set shift_sdc $::env(SHIFT_SDC)
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $shift_sdc
apply_dont_use
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]

foreach corner $flow_corners {
  read_spef -corner $corner $build_dir/5_eco2.spef
}
report_stage 5_eco3_shift_before

# The global router is opened before the first edit, so that it gives new
# guides to the nets that the round changes alone.
set_routing_layers -signal $min_routing_layer-$guide_top_layer -clock $min_clock_layer-$guide_top_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set_global_routing_layer_adjustment $min_routing_layer $route_adjustment_m2
set_global_routing_layer_adjustment M3 $route_adjustment_m3
set_global_routing_layer_adjustment $guide_top_layer 1.0
global_route -start_incremental

set started [clock seconds]
eco_snapshot
eco_keep_link_nets
remove_fillers

eco_repair_on_extracted -hold -hold_margin 12 -max_buffer_percent 2
report_stage 5_eco3_shift_repaired

eco_place_changed
set unrouted [eco_unroute_changed]
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/5_eco3_shift_congestion.rpt
puts "eco3_shift: $unrouted nets to route again after [expr {([clock seconds] - $started) / 60}] min"
write_db $build_dir/5_eco3_shift.odb
