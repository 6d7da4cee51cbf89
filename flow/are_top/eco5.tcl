# ============================================================================
# eco5.tcl  Fifth repair round: a small patch on the fourth round's route
# ============================================================================

# Each earlier round repaired on one route's extracted wires and then routed
# every net again (runs 21 and 23), which moves every path by the new wires
# and takes about three and a half hours; the routes that kept every other
# wire (runs 18 to 20 and 22) were of 4,000 to 10,000 nets and did not
# converge. This round repairs only what the fourth round's route leaves,
# on that route's own extracted wires (5_eco4.spef), in functional mode
# with SS and FF loaded, with small margins and a small cap on new cells,
# so that the patch stays in the tens of nets:
#   - a leaf buffer beside each register clock pin over 65 ps of slew at SS;
#   - repair_design for slew and capacitance, 5% margin;
#   - repair_timing for setup at SS, 5 ps margin;
#   - the fourth round's 15 ps of hold uncertainty at the spine registers
#     that take the partitions' outputs, and repair_timing for hold with a
#     5 ps margin and at most 0.1% new buffers;
# then places the new and resized cells with every other cell held, puts
# fill back, takes the wires off each changed net and each net of a cell
# beside a changed one, and gives them guides by an incremental global
# route among every other net's guides; the feed of u_port_xp then takes
# guides of its own (eco_feed.tcl). eco_route_held.py routes them in a
# session of its own, with every other wire held.

source $::env(FLOW_DIR)/are_top/eco_corner.tcl
source $::env(FLOW_DIR)/are_top/eco_track.tcl
source $::env(FLOW_DIR)/are_top/eco_insert.tcl
source $::env(FLOW_DIR)/are_top/eco_repair.tcl
source $::env(FLOW_DIR)/are_top/taps.tcl
source $::env(FLOW_DIR)/are_top/eco_feed.tcl

set spef $build_dir/5_eco4.spef
eco_open $build_dir/5_eco4.odb $sdc_file $spef
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
report_stage 5_eco5_before
eco_keep_link_nets
puts "eco5: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints violated"
puts "eco5: [llength [eco_slew_violators]] pins over their slew limit"

# The router is opened before the first edit, so that it gives new guides
# to every net that this round changes, among the guides of every other net.
set_routing_layers -signal $min_routing_layer-$guide_top_layer -clock $min_clock_layer-$guide_top_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set_global_routing_layer_adjustment $min_routing_layer $route_adjustment_m2
set_global_routing_layer_adjustment M3 $route_adjustment_m3
set_global_routing_layer_adjustment $guide_top_layer 1.0
global_route -start_incremental

# ----------------------------------------------------------------------------
# Slew, setup, hold
# ----------------------------------------------------------------------------

# Run 23's sign-off read 63.9 and 60.5 ps of clock slew at TT (limit 60)
# on two spine registers that hang 35 and 54 um from the other loads of
# their clock nets; on the same wires they read 77.1 and 71.1 ps at SS, and
# the next register clock pin 63.8 ps (an ICG, under 50 ps at TT). Each
# register clock pin over 65 ps at SS gets a leaf buffer beside it.
set leaves [eco_clock_leaves 65.0 eco5_clock_leaf]
puts "eco5: $leaves clock leaf buffers"

repair_design -slew_margin 5 -cap_margin 5
report_stage 5_eco5_design

eco_repair_on_extracted -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
report_stage 5_eco5_setup

set spine_clock_pins {}
foreach inst [$block getInsts] {
  if {[regexp {^u_xbar\.g_source\\?\[[0-9]+\\?\]\.u_source\.spine_} [$inst getName]]
      && [$inst findITerm CLK] ne "NULL"} {
    lappend spine_clock_pins [get_pins "[$inst getName]/CLK"]
  }
}
if {![llength $spine_clock_pins]} {
  error "eco5: no spine register clock pin found"
}
set_clock_uncertainty -hold 15 $spine_clock_pins
eco_repair_on_extracted -hold -hold_margin 5 -max_buffer_percent 0.1
report_stage 5_eco5_repaired

# ----------------------------------------------------------------------------
# Placement and wires to route again
# ----------------------------------------------------------------------------

remove_fillers
eco_place_changed
set far [taps_far_cells 28.0]
if {[llength $far]} {
  error "eco5: [llength $far] cells over 28 um from a tap of their row, [lindex $far 0] first"
}
set fill_masters {}
foreach cell $fill_cells {
  foreach vt $kit_vts {
    lappend fill_masters [regsub {_[A-Z]+$} $cell _$vt]
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

set changed_cells 0
foreach inst [$block getInsts] {
  if {![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]] && [eco_inst_changed $inst]} {
    incr changed_cells
  }
}
set changed [eco_unroute_changed]
set neighbours [eco_unroute_neighbours]

# Run 23's route took the clock feed of u_port_xp from its BUFx12f at
# (95.9, 213.8) um 32 um east on M2 and back 49 um west on M6 to the pin
# at (94.9, 302.0) um, where the other five feeds rise on M7 within 4 um
# of their pin; the pin read 194.7 ps of slew at SS against 57 to 81 ps,
# and a clock 40 ps later than the other partitions'. M7 there holds the
# grid's straps and five signal wires. The net is routed again, on guides
# of its own (below).
foreach name {port_clock_feed_xp_net} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco5: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr changed
  }
}
puts "eco5: $changed_cells new, resized or moved cells; $changed changed nets and $neighbours nets beside them to route again"

global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/5_eco5_congestion.rpt

# The global route gives the feed of u_port_xp the same guide along M2 as
# run 23's did; its guides are replaced by a straight rise on M7
# (eco_feed.tcl).
eco_feed_guides port_clock_feed_xp_net
write_db $build_dir/5_eco5_edit.odb
puts "eco5: written after [elapsed]"
