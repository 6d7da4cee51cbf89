# ============================================================================
# eco2_shift.tcl  Shift-mode hold repair on the ECO's routed top
# ============================================================================

# In shift mode tck reaches the core, APB and TAP registers through three
# trees, each about a nanosecond long at SS and matched only at their mean,
# so a path from one tree to another keeps about 100 ps of the 5% OCV
# between them. Hold is repaired here in mode shift on the routed database's
# extracted wires; the functional round (eco2.tcl) reads this database.

set flow_corners {SS FF}
source $::env(FLOW_DIR)/are_top/late_setup.tcl
source $::env(FLOW_DIR)/are_top/eco_track.tcl

read_db $build_dir/5_eco.odb
set shift_sdc $::env(SHIFT_SDC)
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $shift_sdc
apply_dont_use
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]

foreach corner $flow_corners {
  read_spef -corner $corner $build_dir/5_eco.spef
}
report_stage 5_eco2_shift_before

# The global router is opened before the first edit, so that it records
# every net that the round changes and gives those alone new guides, among
# the guides of every other net.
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

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

repair_timing -hold -hold_margin 12 -max_buffer_percent 2
report_stage 5_eco2_shift_repaired

# ----------------------------------------------------------------------------
# Placement and wires
# ----------------------------------------------------------------------------

eco_place_changed
set unrouted [eco_unroute_changed]
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/5_eco2_shift_congestion.rpt
puts "eco2_shift: $unrouted nets to route again after [expr {([clock seconds] - $started) / 60}] min"
write_db $build_dir/5_eco2_shift.odb
