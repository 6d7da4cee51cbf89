# ============================================================================
# global_route.tcl  Top global route, band use and repair
# ============================================================================

set flow_corners {SS FF}
source $::env(FLOW_DIR)/are_top/late_setup.tcl

read_db $build_dir/4_cts.odb
read_sdc $sdc_file
load_parasitics
apply_dont_use
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set started [clock seconds]
proc elapsed {} {
  global started
  format "%.1f min" [expr {([clock seconds] - $started) / 60.0}]
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Signals on M2 to M7 and clocks on M4 to M7. The router blocks the top
# layer of its range over a block whose obstructions end one layer below,
# which would close M7 over the partitions. The range therefore ends on M8,
# and M8 gets no capacity, so that it keeps carrying the supply alone.
set_routing_layers -signal $min_routing_layer-$guide_top_layer -clock $min_clock_layer-$guide_top_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set_global_routing_layer_adjustment $min_routing_layer $route_adjustment_m2
set_global_routing_layer_adjustment M3 $route_adjustment_m3
set_global_routing_layer_adjustment $guide_top_layer 1.0

pin_access
global_route -congestion_report_file $report_dir/5_congestion.rpt -verbose
puts "route: global route done after [elapsed]"

# ----------------------------------------------------------------------------
# Track use in the bands beside the keep-out
# ----------------------------------------------------------------------------

# Guides that span a vertical cut line inside a band are the wires that
# pass the keep-out there. Cut lines step 2 um through its x range.
proc band_use {guide_file} {
  global block dbu
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M4"} {
      set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lassign $keepout kx0 ky0 kx1 ky1
  set spine_lo [[$block getDieArea] yMax]
  set spine_hi 0
  foreach row [$block getRows] {
    set spine_lo [expr {min($spine_lo, [[$row getBBox] yMin])}]
    set spine_hi [expr {max($spine_hi, [[$row getBBox] yMax])}]
  }

  set guides {}
  set handle [open $guide_file]
  while {[gets $handle line] >= 0} {
    if {[llength $line] == 5 && [lindex $line 4] in {M4 M6}} {
      lappend guides $line
    }
  }
  close $handle

  set pitch [dict create M4 0.048 M6 0.064]
  set step  [expr {round(2.0 * $dbu)}]
  foreach band {south north} y_range [list [list $spine_lo $ky0] [list $ky1 $spine_hi]] {
    lassign $y_range y0 y1
    set height [expr {($y1 - $y0) / double($dbu)}]
    foreach layer {M4 M6} {
      set tracks [expr {int($height / [dict get $pitch $layer])}]
      set worst 0
      for {set x [expr {$kx0 + $step / 2}]} {$x < $kx1} {incr x $step} {
        set count 0
        foreach guide $guides {
          lassign $guide gx0 gy0 gx1 gy1 glayer
          if {$glayer eq $layer && $gx0 < $x && $gx1 > $x && $gy1 > $y0 && $gy0 < $y1} {
            incr count
          }
        }
        set worst [expr {max($worst, $count)}]
      }
      puts [format "BAND %s %.1f um, %s: %d wires on %d tracks (%.1f%%)" \
        $band $height $layer $worst $tracks [expr {100.0 * $worst / $tracks}]]
    }
  }
}

write_guides $build_dir/5_1_grt.guide
band_use $build_dir/5_1_grt.guide

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage 5_grt_before_repair

repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_congestion_repair.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_stage 5_grt
puts "route: repair on global-route parasitics done after [elapsed]"

write_guides $build_dir/5_1_grt.guide
band_use $build_dir/5_1_grt.guide

write_db $build_dir/5_1_grt.odb
puts "route: written after [elapsed]"
