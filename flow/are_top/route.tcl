# ============================================================================
# route.tcl  Top fill and detailed route
# ============================================================================

set flow_corners {SS}
source $::env(FLOW_DIR)/are_top/late_setup.tcl

read_db $build_dir/5_1_grt.odb
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fill and decaps go in before the router, since the decaps' M1
# obstructions would break spacing to wires routed without them. Every
# flavour's fill, since the rows beside the wrappers' RVT clock gates need
# RVT fill.
set fill_masters {}
foreach cell $fill_cells {
  foreach vt $kit_vts {
    lappend fill_masters [regsub {_[A-Z]+$} $cell _$vt]
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The iterations are bounded (ROUTE_END_ITER, from the Makefile) so that a
# route of the top ends within a working session; markers left at the bound
# go to the drc report and on to sign-off, which lists them.
set end_iter_args {}
if {[info exists ::env(ROUTE_END_ITER)] && $::env(ROUTE_END_ITER) ne ""} {
  set end_iter_args [list -droute_end_iter $::env(ROUTE_END_ITER)]
  puts "route: detailed route bounded at $::env(ROUTE_END_ITER) iterations"
}
set started [clock seconds]
detailed_route {*}$end_iter_args \
  -output_drc $report_dir/5_route_drc.rpt \
  -output_maze $report_dir/5_route_maze.log \
  -drc_report_iter_step 10 \
  -verbose 1
puts [format "route: detailed route done after %.1f min" [expr {([clock seconds] - $started) / 60.0}]]

# ASAP7's technology LEF has no antenna rules, so this finds nothing to
# repair, and is kept so that a kit with rules is not routed blind.
check_antennas -report_file $report_dir/5_route_antennas.rpt

if {![design_is_routed]} {
  error "route: nets are left unrouted"
}
write_db $build_dir/5_route.odb
