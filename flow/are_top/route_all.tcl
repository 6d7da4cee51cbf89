# ============================================================================
# route_all.tcl  Fill and detailed route of every net of a repair round
# ============================================================================

# The main flow's route (route.tcl) on a repair round's global route of
# every net (ROUTE_STAGE_IN, for example 5_eco4_grt): fill of every flavour
# ahead of the router, then every net from its guides, bounded at
# ROUTE_END_ITER iterations; written as ROUTE_STAGE_OUT. It is
# eco3_route.tcl with the stage names as settings.
set flow_corners {SS}
source $::env(FLOW_DIR)/are_top/late_setup.tcl

set stage_in  $::env(ROUTE_STAGE_IN)
set stage_out $::env(ROUTE_STAGE_OUT)
read_db $build_dir/$stage_in.odb
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set fill_masters {}
foreach cell $fill_cells {
  foreach vt $kit_vts {
    lappend fill_masters [regsub {_[A-Z]+$} $cell _$vt]
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

set unguided {}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && [llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  error "route_all: [llength $unguided] nets have no guides, [lindex $unguided 0] first"
}

set end_iter_args {}
if {[info exists ::env(ROUTE_END_ITER)] && $::env(ROUTE_END_ITER) ne ""} {
  set end_iter_args [list -droute_end_iter $::env(ROUTE_END_ITER)]
  puts "route_all: detailed route bounded at $::env(ROUTE_END_ITER) iterations"
}
set started [clock seconds]
detailed_route {*}$end_iter_args \
  -output_drc $report_dir/${stage_out}_drc.rpt \
  -drc_report_iter_step 4 \
  -verbose 1
puts [format "route_all: detailed route done after %.1f min" [expr {([clock seconds] - $started) / 60.0}]]

if {![design_is_routed]} {
  error "route_all: nets are left unrouted"
}
write_db $build_dir/$stage_out.odb
