# ============================================================================
# eco3.tcl  Third repair round: the nets to route again, and fill
# ============================================================================

# The last session of the round, after the four timing sessions
# (eco3_func_ss.tcl, eco3_func_ff.tcl, eco3_shift.tcl at SS and at FF),
# which keep every wire. Against the record of the second round's
# database that the first session wrote, every net whose pins or cells
# changed in the round loses its wires, with the signal nets of the cells
# beside a changed one, the scan enable nets and the nets that the second
# route's markers name; fill goes back, and an incremental global route
# gives them guides. The route runs in a session of its own
# (eco_route.tcl), which keeps the wires of every net that has them.
#
# An incremental global route gives guides only to nets that had guides
# when it started, and sees the others as empty. The second round's route
# session took the guides of every net whose wires it kept, so the round's
# first route found 5,869 of its 7,567 nets without guides, routed the
# rest to 2 markers in 37 minutes and stopped on the nets left unrouted,
# and a single incremental session left 6,849 of 7,237 without guides. A
# global route of the whole design, bounded at five congestion iterations,
# gave every net guides in 8.75 minutes, but it routed the nets to route
# again through the kept wires as if they were not there: the detailed
# route read 68,018 markers after its first iteration (6,195 in the first
# route) and was stopped. Every net now takes its guides of the top's
# global route stage (5_1_grt.guide) before the incremental route starts;
# the nets that the round made, which are not in that file, have a pin
# taken off and put back in the window.

source $::env(FLOW_DIR)/are_top/eco_corner.tcl
source $::env(FLOW_DIR)/are_top/eco_track.tcl
source $::env(FLOW_DIR)/are_top/eco_repair.tcl

read_db $build_dir/5_eco3_shift_ff.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
eco_snapshot_load $build_dir/5_eco3.snapshot

# A cell that took another flavour of itself in place (the link inputs'
# delay cells, LVT to RVT) keeps its footprint, pins and wires.
proc eco_inst_changed {inst} {
  set name [$inst getName]
  if {![dict exists $::eco_before $name]} {
    return 1
  }
  set before [dict get $::eco_before $name]
  set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {$before eq $now} {
    return 0
  }
  expr {[lrange $before 0 2] ne [lrange $now 0 2]
        || [regsub {_(L|R|SL)$} [lindex $before 3] {}] ne [regsub {_(L|R|SL)$} [lindex $now 3] {}]}
}

set guide_file $build_dir/5_1_grt.guide
if {![file exists $guide_file]} {
  error "eco3: no $guide_file"
}
# The nets made after that stage, by the repair rounds, are not in the
# file: each takes a box over its pins on M2 and on M3, which the
# incremental route replaces as it routes the net again.
set handle [open $guide_file]
set guide_text [read $handle]
close $handle
set in_file [dict create]
foreach {-> name} [regexp -all -inline -line {^([^\s()]+)$} $guide_text] {
  dict set in_file $name 1
}
set start_guides $build_dir/5_eco3_start.guide
set handle [open $start_guides.new w]
puts -nonewline $handle $guide_text
unset guide_text
set boxed 0
set margin [expr {round(1.0 * $dbu)}]
set die [$block getDieArea]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $in_file [$net getName]]
      || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set x0 [expr {max([$die xMin], [tcl::mathfunc::min {*}$xs] - $margin)}]
  set y0 [expr {max([$die yMin], [tcl::mathfunc::min {*}$ys] - $margin)}]
  set x1 [expr {min([$die xMax], [tcl::mathfunc::max {*}$xs] + $margin)}]
  set y1 [expr {min([$die yMax], [tcl::mathfunc::max {*}$ys] + $margin)}]
  puts $handle "[$net getName]\n(\n$x0 $y0 $x1 $y1 M2\n$x0 $y0 $x1 $y1 M3\n)"
  incr boxed
}
close $handle
file rename -force $start_guides.new $start_guides
puts "eco3: [dict size $in_file] nets take the global route stage's guides, $boxed a box over their pins"
read_guides $start_guides

set_routing_layers -signal $min_routing_layer-$guide_top_layer -clock $min_clock_layer-$guide_top_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set_global_routing_layer_adjustment $min_routing_layer $route_adjustment_m2
set_global_routing_layer_adjustment M3 $route_adjustment_m3
set_global_routing_layer_adjustment $guide_top_layer 1.0
global_route -start_incremental
set ::eco_started [clock seconds]

set made 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || ![llength [$net getITerms]]
      || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
  $net setDoNotTouch $kept
  incr made
}
puts "eco3: $made nets without wires given to the global router again"
set changed [eco_unroute_changed]
set neighbours [eco_unroute_neighbours]
puts "eco3: $changed nets changed in the round and $neighbours beside changed cells to route again after [elapsed]"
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

# Every net of two pins or more has its wires or guides to route on.
set bare {}
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"
      || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr unrouted
  if {[llength [$net getGuides]] == 0} {
    lappend bare [$net getName]
  }
}
if {[llength $bare]} {
  error "eco3: [llength $bare] of $unrouted nets without wires have no guides, [lindex $bare 0] first"
}
puts "eco3: $unrouted nets without wires, each with guides"
write_db $build_dir/5_eco3_edit.odb
