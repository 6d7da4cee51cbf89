# ============================================================================
# eco3.tcl  Third repair round: the nets to route again, and fill
# ============================================================================

# The last session of the round, after the four timing sessions
# (eco3_func_ss.tcl, eco3_func_ff.tcl, eco3_shift.tcl at SS and at FF):
# the scan enable nets and the nets that the second route's markers name
# lose their wires, fill goes back, and the incremental global route gives
# them guides. The route runs in a session of its own (eco_route.tcl).

source $::env(FLOW_DIR)/are_top/eco_corner.tcl
source $::env(FLOW_DIR)/are_top/eco_track.tcl
source $::env(FLOW_DIR)/are_top/eco_repair.tcl

read_db $build_dir/5_eco3_shift_ff.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_routing_layer-$guide_top_layer -clock $min_clock_layer-$guide_top_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set_global_routing_layer_adjustment $min_routing_layer $route_adjustment_m2
set_global_routing_layer_adjustment M3 $route_adjustment_m3
set_global_routing_layer_adjustment $guide_top_layer 1.0
global_route -start_incremental
set ::eco_started [clock seconds]

set scan_enable [eco_unroute_scan_enable]
set marked [eco_unroute_marker_nets $report_dir/5_eco2_drc.rpt]
puts "eco3: $scan_enable scan enable nets and $marked nets named by the second route's markers to route again after [elapsed]"

set fill_masters {}
foreach cell $fill_cells {
  foreach vt $kit_vts {
    lappend fill_masters [regsub {_[A-Z]+$} $cell _$vt]
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/5_eco3_congestion.rpt
puts "eco3: guides written after [elapsed]"
write_db $build_dir/5_eco3_edit.odb
