# ============================================================================
# eco3.tcl  Third repair round on the routed top, functional mode
# ============================================================================

# The round works on the second round's routed database after the shift
# session (eco3_shift.tcl): the link inputs' delay cells by their hold
# slack at FF, clock leaf buffers and slew repeaters where the second
# round's route left long wires, setup and hold repair, and the scan enable
# nets and the nets that the second route's markers name routed again. Its
# route runs in a session of its own (eco_route.tcl).

set flow_corners {SS FF}
source $::env(FLOW_DIR)/are_top/late_setup.tcl
source $::env(FLOW_DIR)/are_top/eco_track.tcl
source $::env(FLOW_DIR)/are_top/eco_insert.tcl
source $::env(FLOW_DIR)/are_top/eco_repair.tcl

read_db $build_dir/5_eco3_shift.odb
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_file
load_parasitics
apply_dont_use
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]

# The shift session's new nets have no extracted wires yet and read as pin
# loads alone.
foreach corner $flow_corners {
  read_spef -corner $corner $build_dir/5_eco2.spef
}
report_stage 5_eco3_before

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set started [clock seconds]
proc elapsed {} {
  global started
  format "%.1f min" [expr {([clock seconds] - $started) / 60.0}]
}
eco_snapshot

set_routing_layers -signal $min_routing_layer-$guide_top_layer -clock $min_clock_layer-$guide_top_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set_global_routing_layer_adjustment $min_routing_layer $route_adjustment_m2
set_global_routing_layer_adjustment M3 $route_adjustment_m3
set_global_routing_layer_adjustment $guide_top_layer 1.0
global_route -start_incremental

# ----------------------------------------------------------------------------
# Link inputs
# ----------------------------------------------------------------------------

# Sign-off adds 8 ps of hold uncertainty at the partition's pin, and the
# partition's view leaves about 10 ps of its inner OCV out of its hold arc,
# so an input keeps 20 ps of margin at FF. The slower cell adds about 10 ps
# at FF; an input needs 100 ps of setup slack at SS to take it.
set swapped [eco_link_input_delay 20.0 100.0]
puts "eco3: $swapped link input delay cells in RVT after [elapsed]"
eco_keep_link_nets

# ----------------------------------------------------------------------------
# Clock pins and slew
# ----------------------------------------------------------------------------

set leaves [eco_clock_leaves 70.0 eco3_clock_leaf]
puts "eco3: $leaves clock leaf buffers after [elapsed]"
set repeaters [eco_slew_repeaters eco3_slew]
puts "eco3: $repeaters repeaters for slew after [elapsed]"
report_stage 5_eco3_slew

# ----------------------------------------------------------------------------
# Clock gate enables
# ----------------------------------------------------------------------------

# The stream output's gate takes m_axis_tready into its enable, timed from
# the port registers' mean clock arrival, while its own clock pin sees the
# clock ahead of them (run 17: -40.3 ps at its enable). Delay cells ahead
# of a gate's clock pin give its enable, and its registers' data, the
# time back; its registers keep 20 ps of setup and 15 ps of hold slack.
set gate_delays [eco_gate_clock_delay BUFx4_ASAP7_75t_L 20.0 15.0 eco3_gate_delay]
puts "eco3: $gate_delays delay cells ahead of clock gates after [elapsed]"

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------

eco_repair_on_extracted -setup -repair_tns 100 -skip_buffer_removal
eco_repair_on_extracted -hold -hold_margin 10 -max_buffer_percent 2
report_stage 5_eco3_repaired
puts "eco3: timing repaired after [elapsed]"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

remove_fillers
eco_place_changed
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
# Wires to route again
# ----------------------------------------------------------------------------

set rerouted [eco_unroute_changed]
set neighbours [eco_unroute_neighbours]
set scan_enable [eco_unroute_scan_enable]
set marked [eco_unroute_marker_nets $report_dir/5_eco2_drc.rpt]
puts "eco3: [expr {$rerouted + $neighbours + $scan_enable + $marked}] nets to route again ($neighbours beside changed cells, $scan_enable scan enable nets, $marked named by the second route's markers) after [elapsed]"

global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/5_eco3_congestion.rpt
write_db $build_dir/5_eco3_edit.odb
