# ============================================================================
# bumps.tcl  Bump array sites of are_top
# ============================================================================

set bump_pitch 50.0
set bump_pad   16.0

# Sites whose pads fit on the die, centered on it, VDD and VSS alternating
# in both directions. Returns {x y net} for each site, in um.
proc bump_sites {die_w die_h} {
  global bump_pitch bump_pad
  set columns [expr {int(floor(($die_w - $bump_pad) / $bump_pitch)) + 1}]
  set rows    [expr {int(floor(($die_h - $bump_pad) / $bump_pitch)) + 1}]
  set x0 [expr {($die_w - ($columns - 1) * $bump_pitch) / 2.0}]
  set y0 [expr {($die_h - ($rows - 1) * $bump_pitch) / 2.0}]
  set sites {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
      lappend sites [list [expr {$x0 + $column * $bump_pitch}] [expr {$y0 + $row * $bump_pitch}] $net]
    }
  }
  return $sites
}

# Feed points of each bump: the centers of its own net's M9 straps that lie
# wholly under the pad, where they cross the M8 straps of that net that also
# lie under it (or on the pad's center line where none does). Returns {net x y} in um.
proc bump_points {block} {
  global bump_pad
  set dbu [[$block getDataBase] getTech]
  set dbu [$dbu getDbUnitsPerMicron]
  set die [$block getDieArea]
  foreach net {VDD VSS} {
    set straps($net,M8) {}
    set straps($net,M9) {}
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        if {$layer in {M8 M9}} {
          lappend straps($net,$layer) [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            expr {$value / double($dbu)}
          }]
        }
      }
    }
  }
  set half [expr {$bump_pad / 2.0}]
  set points {}
  foreach site [bump_sites [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] {
    lassign $site x y net
    set rows {}
    foreach strap $straps($net,M8) {
      set center [expr {([lindex $strap 1] + [lindex $strap 3]) / 2.0}]
      set reach [expr {abs($center - $y) + ([lindex $strap 3] - [lindex $strap 1]) / 2.0}]
      if {$reach <= $half && [lindex $strap 0] <= $x && [lindex $strap 2] >= $x} {
        lappend rows $center
      }
    }
    if {$rows eq {}} { set rows [list $y] }
    foreach strap $straps($net,M9) {
      set center [expr {([lindex $strap 0] + [lindex $strap 2]) / 2.0}]
      set reach [expr {abs($center - $x) + ([lindex $strap 2] - [lindex $strap 0]) / 2.0}]
      if {$reach > $half || [lindex $strap 1] > $y || [lindex $strap 3] < $y} continue
      foreach row $rows {
        lappend points [list $net $center $row]
      }
    }
  }
  return $points
}
