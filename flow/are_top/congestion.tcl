# ============================================================================
# congestion.tcl  Global route and track use beside the keep-out
# ============================================================================

source $::env(FLOW_DIR)/are_top/setup.tcl

read_db $build_dir/3_place.odb
read_sdc $sdc_file
load_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

file delete $build_dir/congestion.rpt
global_route -guide_file $build_dir/congestion.guide \
  -congestion_report_file $build_dir/congestion.rpt -allow_congestion -verbose

# ----------------------------------------------------------------------------
# Bands above and below the keep-out
# ----------------------------------------------------------------------------

# The keep-out is the routing obstruction on M4 that no partition owns.
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M4"} {
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
lassign $keepout kx0 ky0 kx1 ky1

set spine_lo [$block getDieArea]
set spine_lo [[$block getDieArea] yMax]
set spine_hi 0
foreach row [$block getRows] {
  set spine_lo [expr {min($spine_lo, [[$row getBBox] yMin])}]
  set spine_hi [expr {max($spine_hi, [[$row getBBox] yMax])}]
}
set bands [dict create south [list $spine_lo $ky0] north [list $ky1 $spine_hi]]

# Guides that span a vertical cut line inside a band are the wires that pass
# the keep-out there. Cut lines step through its x range.
set guides {}
set handle [open $build_dir/congestion.guide]
while {[gets $handle line] >= 0} {
  if {[llength $line] == 5 && [lindex $line 4] in {M4 M6}} {
    lappend guides $line
  }
}
close $handle

set pitch [dict create M4 0.048 M6 0.064]
set step  [expr {round(2.0 * $dbu)}]
foreach band {south north} {
  lassign [dict get $bands $band] y0 y1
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
    puts [format "CONGESTION %s band %.1f um, %s: %d wires on %d tracks (%.1f%%)" \
      $band $height $layer $worst $tracks [expr {100.0 * $worst / $tracks}]]
  }
}

# Overflow reported by the router inside the bands at the keep-out's x range.
# The router writes the report only when some gcell overflows.
set overflow 0
set report_file $build_dir/congestion.rpt
set handle [open [expr {[file exists $report_file] ? $report_file : "/dev/null"}]]
while {[gets $handle line] >= 0} {
  if {[regexp {\(([-0-9.]+), ([-0-9.]+)\), \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    set x [expr {($x0 + $x1) / 2 * $dbu}]
    set y [expr {($y0 + $y1) / 2 * $dbu}]
    if {$x > $kx0 && $x < $kx1 && $y > $spine_lo && $y < $spine_hi} {
      incr overflow
    }
  }
}
close $handle
puts "CONGESTION overflow markers in the bands beside the keep-out: $overflow"
