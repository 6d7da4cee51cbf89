# ============================================================================
# eco_feed.tcl  Guides for a partition's clock feed, straight up on M7
# ============================================================================

# Each partition's clock comes from one BUFx12f in the spine's outer row
# to the partition's clk pin on M5, about 88 um away across the partition,
# which the top can cross only on M7. Run 23's global route gave the feed
# of u_port_xp a guide 33 um along M2 in the spine's outer row before it
# rose, and the router followed it (194.7 ps of slew at the pin against 57
# to 81 ps at the other five). eco_feed_guides replaces the guides of such
# a net, once the global route has given it some, by the shape that the
# other feeds took: up from the driver's routing cell to M6, along M6 to
# the nearest M7 column clear of supply straps, up M7 to the pin's row,
# along M6 to the pin's cell, and down to the pin on M5.

# Free x intervals of a layer between supply wires that span a y range,
# within [x0, x1], in database units, each at least `width` wide after
# `clear` on both sides.
proc eco_feed_free_columns {layer_name x0 x1 y0 y1 clear width} {
  set block [ord::get_db_block]
  set taken {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
          continue
        }
        lappend taken [list [expr {[$box xMin] - $clear}] [expr {[$box xMax] + $clear}]]
      }
    }
  }
  set free {}
  set cursor $x0
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span low high
    if {$low - $cursor >= $width} {
      lappend free [list $cursor $low]
    }
    set cursor [expr {max($cursor, $high)}]
  }
  if {$x1 - $cursor >= $width} {
    lappend free [list $cursor $x1]
  }
  return $free
}

proc eco_feed_guide {net layer_name x0 y0 x1 y1} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
}

proc eco_feed_guides {net_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco_feed_guides: no net $net_name"
  }
  # The global route's guides give the routing cells of both ends: the
  # driver's on M1 and the pin's on M5, the one with the highest y.
  set driver_box {}
  set pin_box {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$layer eq "M1"} {
      set driver_box $rect
    }
    if {$layer eq "M5" && ($pin_box eq {} || [$box yMax] > [lindex $pin_box 3])} {
      set pin_box $rect
    }
  }
  if {$driver_box eq {} || $pin_box eq {}} {
    error "eco_feed_guides: $net_name has no M1 guide at its driver or no M5 guide at its pin"
  }
  lassign $driver_box dx0 dy0 dx1 dy1
  lassign $pin_box px0 py0 px1 py1
  set cell [expr {$dx1 - $dx0}]
  set py0 [expr {$py1 - $cell}]
  if {$py1 <= $dy1} {
    error "eco_feed_guides: $net_name's pin cell lies below its driver's"
  }

  # The M7 column: the free interval between straps nearest the driver,
  # within 10 um, at least 0.3 um wide with 0.05 um clear of each strap,
  # widened to whole routing cells.
  set dbu   [$block getDbUnitsPerMicron]
  set reach [expr {round(10.0 * $dbu)}]
  set free  [eco_feed_free_columns M7 [expr {$dx0 - $reach}] [expr {$dx1 + $reach}] $dy0 $py1 \
               [expr {round(0.05 * $dbu)}] [expr {round(0.3 * $dbu)}]]
  set best {}
  foreach interval $free {
    lassign $interval low high
    set centre [expr {($low + $high) / 2}]
    set distance [expr {abs($centre - ($dx0 + $dx1) / 2)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $low $high]
    }
  }
  if {$best eq {}} {
    error "eco_feed_guides: no M7 column clear of straps within 10 um of $net_name's driver"
  }
  lassign $best distance low high
  set cx0 [expr {$dx0 + int(floor(double($low - $dx0) / $cell)) * $cell}]
  set cx1 [expr {$dx0 + int(ceil(double($high - $dx0) / $cell)) * $cell}]

  $net clearGuides
  foreach layer {M1 M2 M3 M4 M5 M6} {
    eco_feed_guide $net $layer $dx0 $dy0 $dx1 $dy1
  }
  eco_feed_guide $net M6 [expr {min($dx0, $cx0)}] $dy0 [expr {max($dx1, $cx1)}] $dy1
  eco_feed_guide $net M7 $cx0 $dy0 $cx1 $py1
  eco_feed_guide $net M6 [expr {min($px0, $cx0)}] $py0 [expr {max($px1, $cx1)}] $py1
  eco_feed_guide $net M5 $px0 $py0 $px1 $py1
  puts [format "eco_feed_guides: %s rises on M7 between x = %.3f and %.3f um (free %.3f to %.3f um)" \
    $net_name [expr {$cx0 / double($dbu)}] [expr {$cx1 / double($dbu)}] \
    [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
}
