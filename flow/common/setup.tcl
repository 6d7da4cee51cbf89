# ============================================================================
# setup.tcl  Session setup shared by every OpenROAD stage
# ============================================================================

source $::env(FLOW_DIR)/common/kit.tcl

set design    $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set sdc_file  $::env(SDC_FILE)
set report_dir $build_dir/reports
file mkdir $report_dir

# Fixed threads, so that every run repeats exactly
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Cell libraries first: they set the session's units to ps and fF. A stage
# that repairs hold sets flow_corners to {SS FF} before it sources this file.
if {![info exists flow_corners]} {
  set flow_corners {SS}
}
if {[llength $flow_corners] > 1} {
  define_corners {*}$flow_corners
  foreach corner $flow_corners {
    foreach lib [kit_libs $corner] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $kit_macro_lib
  }
} else {
  foreach lib [kit_libs SS] {
    read_liberty $lib
  }
  read_liberty $kit_macro_lib
}

# platform's correlated layer and wire parasitics
proc load_parasitics {} {
  global kit_dir
  source $kit_dir/setRC.tcl
}

# ----------------------------------------------------------------------------
# Resizer cell choices
# ----------------------------------------------------------------------------

proc apply_dont_use {} {
  global kit_dont_use
  foreach pattern $kit_dont_use {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

# ----------------------------------------------------------------------------
# Timing summary
# ----------------------------------------------------------------------------

proc report_stage {stage} {
  global report_dir
  set path $report_dir/$stage.timing.rpt
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $path
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $path
  report_tns -digits 1 >> $path
  report_wns -digits 1 >> $path
  report_worst_slack -max -digits 1 >> $path
  report_worst_slack -min -digits 1 >> $path
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
  report_design_area >> $path
  set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage $setup_wns $setup_tns $hold_wns]
}
