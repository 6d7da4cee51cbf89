# ============================================================================
# flat_timing.tcl  Flat timing of the top with all six partitions
# ============================================================================
# usage: sta -no_init -no_splash -exit scripts/flat_timing.tcl
#   Run from the project's root. Each mode and corner is timed in an sta
#   session of its own, which this script starts, and the run fails on any
#   negative setup or hold slack and on any missing netlist, SPEF or report.

set modes      {func shift}
set corners    {SS FF}
set threads    2
set top        are_top
set partition  are_port
set instances  {u_port_xp u_port_xn u_port_yp u_port_yn u_port_zp u_port_zn}
set out_dir    build/checks/flat_timing

# Sign-off writes each level's final netlist and extracted parasitics.
set top_dir       [expr {[info exists ::env(FLAT_TOP_DIR)] ? $::env(FLAT_TOP_DIR) : "build/signoff/$top"}]
set partition_dir [expr {[info exists ::env(FLAT_PARTITION_DIR)] ? $::env(FLAT_PARTITION_DIR) : "build/signoff/$partition"}]

proc fail {message} {
  puts "flat-timing: FAIL: $message"
  exit 1
}

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$path is missing or empty"
  }
}

# ============================================================================
# Driver: one session for each mode and corner
# ============================================================================

if {![info exists ::env(FLAT_MODE)]} {
  file mkdir $out_dir
  set results {}
  set failed 0
  foreach mode $modes {
    foreach corner $corners {
      set log $out_dir/${mode}_$corner.log
      set started [clock seconds]
      set status [catch {
        exec env FLAT_MODE=$mode FLAT_CORNER=$corner [info nameofexecutable] -no_init -no_splash \
          -threads $threads -exit [info script] > $log 2>@1
      }]
      set summary {}
      set handle [open $log]
      foreach line [split [read $handle] \n] {
        if {[string match "flat-timing: *" $line]} {
          puts $line
        }
        if {[regexp {^FLAT (\S+) (\S+) setup_wns (\S+) setup_tns (\S+) hold_wns (\S+) hold_tns (\S+)$} $line -> \
               line_mode line_corner setup_wns setup_tns hold_wns hold_tns]} {
          set summary [list $setup_wns $setup_tns $hold_wns $hold_tns]
        }
      }
      close $handle
      set seconds [expr {[clock seconds] - $started}]
      if {$status || [llength $summary] != 4} {
        puts "flat-timing: $mode $corner did not finish ($seconds s, see $log)"
        set failed 1
        continue
      }
      lassign $summary setup_wns setup_tns hold_wns hold_tns
      lappend results [format "%-6s %-3s %10.1f %12.1f %10.1f %12.1f" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
      if {$setup_wns < 0 || $hold_wns < 0} {
        set failed 1
      }
    }
  }

  puts "flat-timing: mode   corner  setup WNS    setup TNS   hold WNS     hold TNS   (ps)"
  foreach row $results {
    puts "flat-timing: $row"
  }
  if {$failed} {
    puts "FLAT-TIMING FAIL"
    exit 1
  }
  puts "FLAT-TIMING PASS"
  exit 0
}

# ============================================================================
# Session: one mode at one corner
# ============================================================================

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

set top_netlist       $top_dir/layout/final.v
set partition_netlist $partition_dir/layout/final.v
set top_spef          $top_dir/parasitics/$corner.spef
set partition_spef    $partition_dir/parasitics/$corner.spef
set sdc               constraints/$top.$mode.sdc
foreach path [list $top_netlist $partition_netlist $top_spef $partition_spef $sdc] {
  need_file $path
}
if {![info exists ::env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set, so the kit's Liberty cannot be found"
}

# ----------------------------------------------------------------------------
# Liberty of the corner, every Vt flavour
# ----------------------------------------------------------------------------

source flow/common/kit.tcl
set kit_vts {L R SL}
foreach lib [concat [kit_libs $corner] $kit_macro_lib] {
  need_file $lib
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Netlists, linked flat
# ----------------------------------------------------------------------------

read_verilog $partition_netlist
read_verilog $top_netlist
link_design $top

foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne $partition} {
    fail "$instance is not an instance of $partition in $top_netlist"
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

foreach instance $instances {
  read_spef -path $instance $partition_spef
}
read_spef $top_spef

# annotation counts to the log, unannotated nets to the report
set report $out_dir/${mode}_$corner.rpt
report_parasitic_annotation
report_parasitic_annotation -report_unannotated > $report

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The top's SDC measures its port budgets from the propagated tree, which
# the sdc helper sets up once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The partitions' macros have only a typical view. Their own SDC derates them
# by 10%, which the top's SDC cannot name, since the top has no macro.
set macro_cells [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $macro_cells] == 0} {
  fail "no Liberty cell fakeregfile_128x64 to derate"
}
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

check_setup -verbose >> $report
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 >> $report

set endpoints [sta::endpoint_count]
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

# An infinite slack means that nothing was timed.
if {$endpoints == 0 || abs($setup_wns) > 1e6 || abs($hold_wns) > 1e6} {
  fail "$mode $corner: no path was timed ($endpoints endpoints)"
}
puts [format "flat-timing: %s %s: %d endpoints, setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
        $mode $corner $endpoints $setup_wns $setup_tns $hold_wns $hold_tns]
puts [format "FLAT %s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" \
        $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
