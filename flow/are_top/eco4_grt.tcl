# ============================================================================
# eco4_grt.tcl  The fourth round's netlist routed globally again, every net
# ============================================================================

# The fourth round's repairs (eco4.tcl) changed 787 nets. Run 22 routed
# those and the nets of every cell beside a changed one (10,234 in all)
# with every other wire kept, from an incremental global route that
# reported congestion: the router's first iteration read 115,225 markers
# and its ninth still 1,287, falling by a tenth an iteration, where the
# third round's route of every net from a fresh global route had come to
# one (run 21). Every route of a repair round that kept wires (runs 18 to
# 20 and 22) has ended so. This stage therefore drops every signal wire
# and guide of the round's database and routes every net globally on the
# main flow's layer settings, as eco3_grt.tcl does without its spread;
# route_all.tcl then routes every net from these guides.

source $::env(FLOW_DIR)/are_top/eco_corner.tcl

read_db $build_dir/5_eco4_edit.odb
set block [ord::get_db_block]
set ::eco_started [clock seconds]
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_file
load_parasitics

remove_fillers
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
  $net clearGuides
}
puts "eco4_grt: $unrouted nets lose their wires after [elapsed]"
global_connect

set_routing_layers -signal $min_routing_layer-$guide_top_layer -clock $min_clock_layer-$guide_top_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set_global_routing_layer_adjustment $min_routing_layer $route_adjustment_m2
set_global_routing_layer_adjustment M3 $route_adjustment_m3
set_global_routing_layer_adjustment $guide_top_layer 1.0

pin_access
global_route -congestion_report_file $report_dir/5_eco4_congestion.rpt -verbose
puts "eco4_grt: global route done after [elapsed]"

estimate_parasitics -global_routing
report_stage 5_eco4_grt
write_db $build_dir/5_eco4_grt.odb
puts "eco4_grt: written after [elapsed]"
