# ============================================================================
# timing.tcl  Routed partition timing, one corner and mode
# ============================================================================

# One corner a session, as sign-off times it
set flow_corners $::env(TIMING_CORNER)
set mode         $::env(TIMING_MODE)
set mode_sdc     $::env(TIMING_SDC)

source $::env(FLOW_DIR)/common/kit.tcl
set build_dir  $::env(BUILD_DIR)
set report_dir $build_dir/reports
set_thread_count $::env(THREADS)

foreach lib [kit_libs $flow_corners] {
  read_liberty $lib
}
read_liberty $kit_macro_lib
read_db $build_dir/6_final.odb
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $mode_sdc
read_spef $build_dir/6_final.spef

set stage 6_final_${mode}_$flow_corners
set path $report_dir/$stage.timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $path
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $path
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
report_clock_skew -digits 1 >> $path

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage $setup_wns $setup_tns $hold_wns]
