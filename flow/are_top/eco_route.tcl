# ============================================================================
# eco_route.tcl  Route of an ECO round's changed nets, in a session alone
# ============================================================================

# No timing is loaded, which leaves the router the memory.
set flow_corners {SS}
source $::env(FLOW_DIR)/are_top/late_setup.tcl

set stage $::env(ECO_STAGE)
read_db $build_dir/${stage}_edit.odb
set block [ord::get_db_block]
set started [clock seconds]

# A pin that the router found without access point in an earlier round
# (DRT-1231) loses its net's wires too.
if {[file exists $build_dir/$stage.reroute]} {
  set handle [open $build_dir/$stage.reroute]
  foreach pin_name [split [string trim [read $handle]] "\n"] {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "eco_route: cannot find pin $pin_name"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  close $handle
}

# The edit sessions gave every changed net its guides from an incremental
# global route, among the guides of every other net. The router keeps the
# wires of every net that has no guide, so the others lose theirs.
set keep_wires [expr {![info exists ::env(ECO_ROUTE_ALL)] || $::env(ECO_ROUTE_ALL) ne "1"}]
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    if {$keep_wires} {
      $net clearGuides
    }
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco_route: $unrouted nets to route after [expr {([clock seconds] - $started) / 60}] min"

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set end_iter_args {}
if {[info exists ::env(ROUTE_END_ITER)] && $::env(ROUTE_END_ITER) ne ""} {
  set end_iter_args [list -droute_end_iter $::env(ROUTE_END_ITER)]
}
detailed_route {*}$end_iter_args \
  -output_drc $report_dir/${stage}_drc.rpt \
  -verbose 1
puts "eco_route: detailed route done after [expr {([clock seconds] - $started) / 60}] min"
if {![design_is_routed]} {
  error "eco_route: nets are left unrouted"
}

write_db $build_dir/$stage.odb
