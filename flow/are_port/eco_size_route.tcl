# ============================================================================
# eco_size_route.tcl  Size-up round on the routed partition: the route
# ============================================================================

# Every signal net loses its wires and keeps the guides of the second
# round's global route, and the detailed router routes them all again,
# around the supply stacks that grid_patch.py added.
# Routes that kept the other nets' wires (runs 33 and 34) stood at about
# 50 M1 and M2 spacing markers that no iteration cleared, the same count
# as a route of the unchanged database with one net unrouted.
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/are_port/setup.tcl

read_db $build_dir/5_eco3_pdn.odb
set block [ord::get_db_block]
set to_route 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    if {![llength [$net getGuides]]} {
      error "eco_size: [$net getName] has no guides"
    }
    incr to_route
  }
}
puts "eco_size: $to_route nets to route"

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set started [clock seconds]
detailed_route \
  -output_drc $report_dir/5_eco3_drc.rpt \
  -verbose 1
puts [format "eco_size: detailed route done after %.1f min" [expr {([clock seconds] - $started) / 60.0}]]
if {![design_is_routed]} {
  error "eco_size: nets are left unrouted"
}
write_db $build_dir/5_eco3.odb
