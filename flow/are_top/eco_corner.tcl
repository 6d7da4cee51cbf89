# ============================================================================
# eco_corner.tcl  A repair session of the top at one corner
# ============================================================================

# Sign-off times each mode at one corner at a time, and so does each
# session of the third repair round: the kit's cells, the register file and
# the partition's view of the corner in ECO_CORNER (SS or FF) alone, with
# the flop libraries' clock gates timed as sign-off times them
# (eco_liberty.tcl). Run 18's sessions loaded SS and FF together and the
# kit's flop libraries as they are; in mode shift they took the TAP's port
# budgets from a register 58 ps later than sign-off's, read the link
# outputs' hold at -21.0 ps where sign-off read +36.9 ps, and did not see
# scan_in[48] at -155.1 ps. A first session at SS alone read the same
# -21.0 ps: the clock gates, not the corners, made the difference.
#
# The settings below are late_setup.tcl's, which loads two corners; they
# are repeated here, since every stage from the clock tree on depends on
# that file's content.

set eco_corner $::env(ECO_CORNER)
if {$eco_corner ni {SS FF}} {
  error "eco_corner: ECO_CORNER must be SS or FF, not $eco_corner"
}
# A session may load the other corner as well (ECO_SECOND_CORNER): a hold
# repair at FF loads SS, so that its buffers keep setup at SS. Run 19's functional FF session, at FF alone,
# read setup at +211.5 ps while its 389 hold buffers took setup at SS from
# -42.7 to -123.7 ps (run 21's global route: two HB4xp67 cells, 168 ps, on
# the path to m_axis_tdata[226]). The functional mode has no generated
# clock, whose latency two corners would mix.
set eco_corners [list $eco_corner]
if {[info exists ::env(ECO_SECOND_CORNER)] && $::env(ECO_SECOND_CORNER) ne ""} {
  if {$::env(ECO_SECOND_CORNER) ni {SS FF} || $::env(ECO_SECOND_CORNER) eq $eco_corner} {
    error "eco_corner: ECO_SECOND_CORNER must be the other of SS and FF, not $::env(ECO_SECOND_CORNER)"
  }
  lappend eco_corners $::env(ECO_SECOND_CORNER)
}
set flow_corners $eco_corners
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/are_top/eco_liberty.tcl

set design     $::env(DESIGN)
set build_dir  $::env(BUILD_DIR)
set sdc_file   $::env(SDC_FILE)
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

define_corners {*}$eco_corners
foreach corner $eco_corners {
  foreach lib [kit_libs $corner] {
    read_liberty -corner $corner [eco_flop_library $lib $build_dir/liberty]
  }
  read_liberty -corner $corner $kit_macro_lib
  read_liberty -corner $corner [expr {$corner eq "FF" ? $::env(PORT_LIB_FF) : $::env(PORT_LIB)}]
}

proc load_parasitics {} {
  global kit_dir
  source $kit_dir/setRC.tcl
}

proc apply_dont_use {} {
  global kit_dont_use
  foreach pattern $kit_dont_use {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

proc report_stage {stage} {
  global report_dir
  set path $report_dir/$stage.timing.rpt
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $path
  report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $path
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

# late_setup.tcl's routing, fill and partition settings
set partition_cell      are_port
set min_routing_layer   M2
set max_routing_layer   M7
set min_clock_layer     M4
set guide_top_layer     M8
set route_adjustment    0.10
set route_adjustment_m2 0.50
set route_adjustment_m3 0.35
set fill_cells          {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L
                         DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}

# ----------------------------------------------------------------------------
# Opening and closing a session
# ----------------------------------------------------------------------------

# The database, its mode's SDC, and the extracted wires of the last route.
# Every net first gets a placement estimate, which the SPEF then replaces;
# a net that a repair changes is estimated again from its placement, where
# run 18's sessions read it as its pin loads alone (and its repaired setup
# of -33.7 ps came out at -64.7 ps after the route).
proc eco_open {db sdc spef} {
  global eco_corner
  read_db $db
  set ::block [ord::get_db_block]
  set ::dbu [$::block getDbUnitsPerMicron]
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  read_sdc $sdc
  load_parasitics
  apply_dont_use
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
  estimate_parasitics -placement
  foreach corner $::eco_corners {
    read_spef -corner $corner $spef
  }
  eco_snapshot
  set ::eco_started [clock seconds]
}

# A cell swapped in the database (dbInst swapMaster) leaves its nets'
# parasitics marked stale, and the next repair stopped with EST-0104
# (inconsistent parasitics state). Every net is estimated again and the
# SPEF read again; a swap keeps the wires, so the SPEF still holds.
proc eco_reload_parasitics {spef} {
  estimate_parasitics -placement
  foreach corner $::eco_corners {
    read_spef -corner $corner $spef
  }
}

proc elapsed {} {
  format "%.1f min" [expr {([clock seconds] - $::eco_started) / 60.0}]
}

# New and resized cells are placed; wires stay as they are until the
# round's last session (eco3.tcl). Each session's incremental global route
# gave guides to the nets that it had changed and took them from the nets
# that an earlier session had changed: the round's first route found 5,869
# of its 7,567 nets without guides, routed the rest to 2 markers in 37
# minutes, and stopped on the nets left unrouted. The last session now
# finds every change of the round against the record of the round's first
# database, and takes the wires off in one incremental global route.
proc eco_close {out} {
  remove_fillers
  eco_place_changed
  write_db $out
}

# ----------------------------------------------------------------------------
# The record of the round's first database
# ----------------------------------------------------------------------------

# Each instance's place, orientation and cell, and each net's pins, as
# eco_snapshot keeps them, one Tcl list a line.
proc eco_snapshot_save {path} {
  set handle [open $path.new w]
  dict for {name state} $::eco_before {
    puts $handle [list inst $name {*}$state]
  }
  dict for {name pins} $::eco_net_before {
    puts $handle [list net $name $pins]
  }
  close $handle
  file rename -force $path.new $path
}

proc eco_snapshot_load {path} {
  set ::eco_before [dict create]
  set ::eco_net_before [dict create]
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    switch -- [lindex $line 0] {
      inst {
        if {[llength $line] != 6} {
          error "eco_snapshot_load: cannot read '$line' in $path"
        }
        dict set ::eco_before [lindex $line 1] [lrange $line 2 end]
      }
      net {
        dict set ::eco_net_before [lindex $line 1] [lindex $line 2]
      }
      default {
        error "eco_snapshot_load: cannot read '$line' in $path"
      }
    }
  }
  close $handle
  if {![dict size $::eco_before] || ![dict size $::eco_net_before]} {
    error "eco_snapshot_load: $path holds no instances or no nets"
  }
}
