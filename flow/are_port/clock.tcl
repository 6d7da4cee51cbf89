# ============================================================================
# clock.tcl  Port partition clock tree and post-tree repair
# ============================================================================

set flow_corners {SS FF}
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/are_port/setup.tcl

read_db $build_dir/3_place.odb
read_sdc $sdc_file
load_parasitics
apply_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The platform's clock wire estimate is for thin layers. The trunks run on
# M5, whose resistance is under half of it.
set_wire_rc -clock -layer M5

repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -balance_levels
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_clock_nets
detailed_placement
source $::env(FLOW_DIR)/common/clock_gate_balance.tcl

# Port budgets count from the tree's mean arrival, so the constraints are
# read again once the tree and its gate delays exist.
set ::clock_tree_built 1
read_sdc $sdc_file

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/scan_restitch.tcl
detailed_placement

estimate_parasitics -placement
report_clock_skew -digits 1 > $report_dir/4_cts.skew.rpt
report_stage 4_cts_before_repair

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------

# Setup repair here works on the worst paths only, since placement already
# repaired every endpoint and a full pass over both corners takes long.
repair_timing -setup -repair_tns 0

# The platform bars the delay cells with its fractional drives. Hold repair
# gets them back, since the QN to SI hops of the chains need delay, not
# drive.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 5 -max_buffer_percent 30
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_cts

set hold_cells [get_cells -quiet -filter "ref_name =~ HB*"]
puts "4_cts: [llength $hold_cells] hold delay cells"

# The scan hops, timed in shift mode with the built tree at the fast corner
read_sdc $::env(SHIFT_SDC_FILE)
report_checks -path_delay min -to [get_pins */SI] -group_path_count 5 -digits 1 \
  > $report_dir/4_cts.shift_hold.rpt
puts [format "4_cts: shift mode, worst hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

write_db $build_dir/4_cts.odb
