# ============================================================================
# global_route.tcl  Port partition global route and repair
# ============================================================================

set flow_corners {SS FF}
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/are_port/setup.tcl

read_db $build_dir/4_cts.odb
read_sdc $sdc_file
load_parasitics
apply_dont_use
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_file

set started [clock seconds]
proc elapsed {} {
  global started
  return [format "%.1f min" [expr {([clock seconds] - $started) / 60.0}]]
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Signals and clocks stay on M2 to M6, the partition's own layers. M2 keeps
# more of its tracks free than the platform's flat 25%, because the pin
# access of the dense rows lands on it.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set_global_routing_layer_adjustment $min_routing_layer $route_adjustment_m2

pin_access
global_route -congestion_report_file $report_dir/5_congestion.rpt -verbose
puts "route: global route done after [elapsed]"

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage 5_grt_before_repair

# Some scan hops between clock branches are long, and the extracted slew
# came out up to 3% over the estimate, so the repair keeps a margin.
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_stage 5_grt
puts "route: repair on global-route parasitics done after [elapsed]"

write_db $build_dir/5_1_grt.odb
puts "route: written after [elapsed]"
