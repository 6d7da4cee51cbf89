# ============================================================================
# eco2_route.tcl  Second repair round on the routed partition: the route
# ============================================================================

# The router routes every net that has guides and keeps the wires of every
# net that has none, so each net that kept its wires gives its guides up.
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/are_port/setup.tcl

read_db $build_dir/5_eco2_edit.odb
set block [ord::get_db_block]

# A pin that the router found without access point in an earlier attempt
# (DRT-1231) loses its net's wires too.
if {[file exists $build_dir/5_eco2.reroute]} {
  set handle [open $build_dir/5_eco2.reroute]
  foreach pin_name [split [string trim [read $handle]] "\n"] {
    if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name]} {
      error "eco2: cannot read pin $pin_name"
    }
    set iterm [[$block findInst $inst_name] findITerm $term_name]
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  close $handle
}

set to_route 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    $net clearGuides
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr to_route
  }
}
puts "eco2: $to_route nets to route"

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set started [clock seconds]
detailed_route \
  -output_drc $report_dir/5_eco2_drc.rpt \
  -verbose 1
puts [format "eco2: detailed route done after %.1f min" [expr {([clock seconds] - $started) / 60.0}]]
if {![design_is_routed]} {
  error "eco2: nets are left unrouted"
}

write_db $build_dir/5_eco2.odb
