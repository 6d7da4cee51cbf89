# ============================================================================
# taps.tcl  Well taps for cells that lie too far from one
# ============================================================================

# Sign-off's placement check wants a tap of the same well within 30 um of
# every cell. A tap serves both wells of its own row, so these procedures
# judge a cell by the taps of its own row alone, from the cell's far edge
# to the tap's centre, which is never shorter than sign-off's measure.
#
# The floorplan's taps stand 25 um apart in each row. The third round's
# spread (eco3_grt.tcl) legalised with them PLACED and moved 821 of them,
# some by a row, and sign-off then found 187 cells over 30 um from a tap
# (run 21). taps_add puts a new tap, FIRM, on a free site near each cell
# that is too far from one. Taps have no signal pins and only the row's
# rails on M1, so a routed database keeps its wires.

proc taps_is_tap {master} {
  expr {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]}
}

proc taps_is_fill {master} {
  regexp {^(FILLER|DECAP)} [$master getName]
}

# Each row's taps (centres) and cells (lower and upper x), keyed by the
# row's lower edge, in database units.
proc taps_survey {} {
  set block [ord::get_db_block]
  set row_h [[[lindex [$block getRows] 0] getSite] getHeight]
  set ::taps_at [dict create]
  set ::taps_cells [dict create]
  set ::taps_used [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match CORE* [$master getType]]} {
      continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_h} {
      dict lappend ::taps_used $y [list [$box xMin] [$box xMax]]
      if {[taps_is_tap $master]} {
        dict lappend ::taps_at $y [expr {([$box xMin] + [$box xMax]) / 2}]
      } elseif {![taps_is_fill $master]} {
        dict lappend ::taps_cells $y [list [$box xMin] [$box xMax] [$inst getName]]
      }
    }
  }
}

# The distance from a cell's far edge to the nearest tap of its row
proc taps_distance {y x0 x1} {
  set best 1e18
  if {[dict exists $::taps_at $y]} {
    foreach tx [dict get $::taps_at $y] {
      set best [expr {min($best, max(abs($x0 - $tx), abs($x1 - $tx)))}]
    }
  }
  return $best
}

# Cells farther than reach (um) from a tap: a list of {distance name x y}
proc taps_far_cells {reach} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set limit [expr {round($reach * $dbu)}]
  taps_survey
  set far {}
  dict for {y cells} $::taps_cells {
    foreach cell $cells {
      lassign $cell x0 x1 name
      set distance [taps_distance $y $x0 $x1]
      if {$distance > $limit} {
        lappend far [list [expr {$distance / double($dbu)}] $name [expr {$x0 / double($dbu)}] [expr {$y / double($dbu)}]]
      }
    }
  }
  lsort -real -decreasing -index 0 $far
}

# Whether the sites from x to x + width of the row at y are free: inside
# the row, clear of every placed cell (fill taken out first), every macro
# with a 2 um halo, as the floorplan's tapcell kept, and every placement
# blockage.
proc taps_free {row y x width} {
  set box [$row getBBox]
  if {$x < [$box xMin] || $x + $width > [$box xMax]} {
    return 0
  }
  foreach used [dict get $::taps_used $y] {
    lassign $used u0 u1
    if {$x < $u1 && $x + $width > $u0} {
      return 0
    }
  }
  set row_top [$box yMax]
  foreach keep $::taps_keepouts {
    lassign $keep k0 k1 k2 k3
    if {$x < $k2 && $x + $width > $k0 && $y < $k3 && $row_top > $k1} {
      return 0
    }
  }
  return 1
}

# Adds taps until no cell is farther than reach (um) from one in its row.
# Each new tap goes on the free site nearest to the point reach - 2 um to
# the right of the leftmost cell left uncovered, within reach of that
# cell, and so covers as much of the row to its right as it can. Returns
# the number of taps added; stops with an error if a cell cannot be
# covered.
proc taps_add {reach master_name prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "taps_add: no master $master_name"
  }
  set width [$master getWidth]
  set limit [expr {round($reach * $dbu)}]
  set aim [expr {round(($reach - 2.0) * $dbu)}]
  set halo [expr {round(2.0 * $dbu)}]
  set ::taps_keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend ::taps_keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend ::taps_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  taps_survey
  set rows [dict create]
  foreach row [$block getRows] {
    dict lappend rows [[$row getBBox] yMin] $row
  }
  set added 0
  dict for {y cells} $::taps_cells {
    set cells [lsort -integer -index 0 $cells]
    foreach cell $cells {
      lassign $cell x0 x1 name
      if {[taps_distance $y $x0 $x1] <= $limit} {
        continue
      }
      set placed 0
      foreach row [dict get $rows $y] {
        set site_w [[$row getSite] getWidth]
        set origin [[$row getBBox] xMin]
        # centre within reach of both edges of the cell
        set lo [expr {$x1 - $limit}]
        set hi [expr {$x0 + $limit}]
        set target [expr {min($x0 + $aim, $hi)}]
        set best ""
        for {set step 0} {$step * $site_w <= $hi - $lo} {incr step} {
          foreach sign {1 -1} {
            set centre [expr {$target + $sign * $step * $site_w}]
            set x [expr {$origin + (($centre - $width / 2 - $origin) / $site_w) * $site_w}]
            set c [expr {$x + $width / 2}]
            if {$c < $lo || $c > $hi} {
              continue
            }
            if {[taps_free $row $y $x $width]} {
              set best $x
              break
            }
          }
          if {$best ne ""} {
            break
          }
        }
        if {$best eq ""} {
          continue
        }
        set tap [odb::dbInst_create $block $master ${prefix}_[incr added]]
        $tap setOrient [$row getOrient]
        $tap setLocation $best $y
        $tap setPlacementStatus FIRM
        dict lappend ::taps_at $y [expr {$best + $width / 2}]
        dict lappend ::taps_used $y [list $best [expr {$best + $width}]]
        set placed 1
        break
      }
      if {!$placed} {
        error [format "taps_add: no free site within %.1f um of %s at %.1f, %.1f um" \
          $reach $name [expr {$x0 / double($dbu)}] [expr {$y / double($dbu)}]]
      }
    }
  }
  return $added
}
