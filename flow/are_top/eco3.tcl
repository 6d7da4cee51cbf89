# ============================================================================
# eco3.tcl  Third repair round: the nets to route again, and fill
# ============================================================================

# Not on make's path since run 21: this session and wire_guides.py made
# the guides of run 20's route, which kept every other wire and did not
# converge (runs/13_top_eco3_route.rst). The round's route now starts from
# no wires (eco3_grt.tcl, eco3_route.tcl). Kept as the record of run 20.

# The last session of the round, after the four timing sessions
# (eco3_func_ss.tcl, eco3_func_ff.tcl, eco3_shift.tcl at SS and at FF),
# which keep every wire. Against the record of the second round's
# database that the first session wrote, every net whose pins or cells
# changed in the round loses its wires, with the signal nets of the cells
# beside a changed one, the scan enable nets and the nets that the second
# route's markers name; fill goes back, and a global route of the nets
# without wires gives them guides. The route runs in a session of its own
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
# route) and was stopped. With the guides of the top's global route stage
# (5_1_grt.guide) for every net it had, and a box over the pins of the
# others, every net had guides, but that stage's guides are older than
# both repair rounds, the nets that only lost their wires kept them as
# they were, and 673 nets stayed in their boxes on M2 and M3: the detailed
# route read 60,410 markers after its first iteration and 9,024 after its
# second, and was stopped. Every net that has wires now takes guides that
# follow them (wire_guides.py), and the nets that changed and the nets
# without wires are routed globally on their own (grt::add_net_to_route)
# among those guides. The incremental route (-start_incremental,
# -end_incremental), with a pin of each taken off and put back, left all
# 1,183 of them in their boxes over their pins in this form of the
# session: after guides read from a file it routed none of them again.

source $::env(FLOW_DIR)/are_top/eco_corner.tcl
source $::env(FLOW_DIR)/are_top/eco_track.tcl
source $::env(FLOW_DIR)/are_top/eco_repair.tcl

read_db $build_dir/5_eco3_shift_ff.odb
set ::eco_started [clock seconds]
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

# Every net whose pins or cells changed in the round loses its wires first,
# so that it is routed globally again below.
set changed [eco_unroute_changed]
puts "eco3: $changed nets changed in the round lose their wires after [elapsed]"

# Every net that keeps its wires here takes guides that follow them
# (wire_guides.py reads them from a DEF of this database), so that the
# global route counts the routed wires where they are, and a net that
# loses its wires below is routed again where it ran.
set wires_def $build_dir/5_eco3_wires.def
write_def $wires_def
set start_guides $build_dir/5_eco3_start.guide
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
puts [exec $python $::env(FLOW_DIR)/are_top/wire_guides.py $wires_def $start_guides]
file delete $wires_def
set wired 0
set bare 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    incr wired
  } else {
    incr bare
  }
}
puts "eco3: $wired nets of two pins or more have wires and take guides that follow them, $bare have none"
read_guides $start_guides
set missing {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && [llength [$net getGuides]] == 0
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend missing [$net getName]
  }
}
if {[llength $missing]} {
  error "eco3: [llength $missing] nets with wires have no guides after read_guides, [lindex $missing 0] first"
}

set_routing_layers -signal $min_routing_layer-$guide_top_layer -clock $min_clock_layer-$guide_top_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set_global_routing_layer_adjustment $min_routing_layer $route_adjustment_m2
set_global_routing_layer_adjustment M3 $route_adjustment_m3
set_global_routing_layer_adjustment $guide_top_layer 1.0

# The nets without wires are routed globally on their own; the guides of
# every other net stay as they were read.
set to_route {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"
      || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  grt::add_net_to_route $net
  lappend to_route [$net getName]
}
global_route -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $report_dir/5_eco3_congestion.rpt
puts "eco3: [llength $to_route] nets without wires routed globally after [elapsed]"

set neighbours [eco_unroute_neighbours]
puts "eco3: $neighbours nets beside changed cells to route again after [elapsed]"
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
