# ============================================================================
# check_top.tcl  Floorplan rules of the placed top
# ============================================================================

source $::env(FLOW_DIR)/are_top/setup.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set failures 0
proc fail {message} {
  global failures
  puts "CHECK FAIL $message"
  incr failures
}
proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

# ----------------------------------------------------------------------------
# Partitions, orientation and channels
# ----------------------------------------------------------------------------

set rows [dict create north {} south {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_cell} continue
  set box [$inst getBBox]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side [expr {$center_y > ([$die yMin] + [$die yMax]) / 2 ? "north" : "south"}]
  dict lappend rows $side $inst

  # The link pins, the partition's outer edge, must face the die edge.
  set link_y {}
  foreach iterm [$inst getITerms] {
    set position [$iterm getAvgXY]
    if {[string match link_* [[$iterm getMTerm] getName]] && [lindex $position 0]} {
      lappend link_y [lindex $position 2]
    }
  }
  if {$link_y eq {}} {
    fail "[$inst getName] has no link pins"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$link_y] / double([llength $link_y])}]
  if {($side eq "north") != ($mean > $center_y)} {
    fail "[$inst getName] ([$inst getOrient]) turns its link edge away from the $side die edge"
  }
}

foreach side {north south} {
  set insts [lsort -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
  }}} [dict get $rows $side]]
  if {[llength $insts] != 3} {
    fail "$side row holds [llength $insts] partitions, not 3"
    continue
  }
  set names [lmap inst $insts { string range [$inst getName] end-1 end }]
  set expected [expr {$side eq "north" ? {xp yp zp} : {xn yn zn}}]
  if {$names ne $expected} {
    fail "$side row is $names from west to east, not $expected"
  }
  set gaps [list [um [[[lindex $insts 0] getBBox] xMin]]]
  lappend gaps [um [expr {[[[lindex $insts 1] getBBox] xMin] - [[[lindex $insts 0] getBBox] xMax]}]]
  lappend gaps [um [expr {[[[lindex $insts 2] getBBox] xMin] - [[[lindex $insts 1] getBBox] xMax]}]]
  lappend gaps [um [expr {[$die xMax] - [[[lindex $insts 2] getBBox] xMax]}]]
  foreach inst $insts {
    if {$side eq "north"} {
      lappend gaps [um [expr {[$die yMax] - [[$inst getBBox] yMax]}]]
    } else {
      lappend gaps [um [expr {[[$inst getBBox] yMin] - [$die yMin]}]]
    }
  }
  foreach gap $gaps {
    if {$gap > 12.0 || $gap < 0} {
      fail [format "%s row has a %.3f um channel (limit 12 um)" $side $gap]
    }
  }
  puts [format "CHECK %s row channels %s um" $side [join [lmap gap $gaps { format %.2f $gap }] " "]]
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

set keepout {}
foreach level {1 2 3 4 5 6 7} {
  set found 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M$level"} continue
    set size [list [um [expr {[$box xMax] - [$box xMin]}]] [um [expr {[$box yMax] - [$box yMin]}]]]
    if {abs([lindex $size 0] - $keepout_size) < 0.01 && abs([lindex $size 1] - $keepout_size) < 0.01} {
      set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set found 1
    }
  }
  if {!$found} {
    fail "no $keepout_size um routing blockage on M$level"
  }
}
if {$keepout ne {}} {
  lassign $keepout kx0 ky0 kx1 ky1
  set placement_blocked 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1 && ![$blockage isSoft]} {
      set placement_blocked 1
    }
  }
  if {!$placement_blocked} {
    fail "the keep-out has no hard placement blockage"
  }

  # east of the die center, across the middle and east columns, centered in the spine
  set north [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} [dict get $rows north]]
  set spine_lo [$die yMax]
  set spine_hi 0
  foreach row [$block getRows] {
    set spine_lo [expr {min($spine_lo, [[$row getBBox] yMin])}]
    set spine_hi [expr {max($spine_hi, [[$row getBBox] yMax])}]
  }
  set center_x [expr {($kx0 + $kx1) / 2}]
  set center_y [expr {($ky0 + $ky1) / 2}]
  if {$center_x <= ([$die xMin] + [$die xMax]) / 2} {
    fail "the keep-out is not east of the die center"
  }
  if {[llength $north] == 3 && !($kx0 < [[[lindex $north 1] getBBox] xMax] && $kx1 > [[[lindex $north 2] getBBox] xMin])} {
    fail "the keep-out does not cross the boundary of the middle and east columns"
  }
  if {abs($center_y - ($spine_lo + $spine_hi) / 2) > $dbu} {
    fail "the keep-out is not centered in the spine's height"
  }
  puts [format "CHECK keep-out %.2f %.2f %.2f %.2f, spine %.2f to %.2f" \
    [um $kx0] [um $ky0] [um $kx1] [um $ky1] [um $spine_lo] [um $spine_hi]]

  proc inside {box} {
    global kx0 ky0 kx1 ky1
    expr {[$box xMax] > $kx0 && [$box xMin] < $kx1 && [$box yMax] > $ky0 && [$box yMin] < $ky1}
  }
  foreach inst [$block getInsts] {
    if {[inside [$inst getBBox]]} {
      fail "cell [$inst getName] lies in the keep-out"
    }
  }
  foreach row [$block getRows] {
    if {[inside [$row getBBox]]} {
      fail "row [$row getName] crosses the keep-out"
    }
  }
  foreach net [$block getNets] {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} { set layer [[$box getBlockVia] getTopLayer] }
        if {[$layer getRoutingLevel] <= 7 && [$layer getRoutingLevel] > 0 && [inside $box]} {
          fail "[$net getName] has a [$layer getName] shape in the keep-out"
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach shape [$wire getShapes] {
        set layer [$shape getTechLayer]
        if {[$layer getRoutingLevel] <= 7 && [inside [$shape getBox]]} {
          fail "[$net getName] is routed on [$layer getName] through the keep-out"
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set misplaced 0
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} continue
  foreach pin [$port getBPins] {
    set box [$pin getBBox]
    set layer [[lindex [$pin getBoxes] 0] getTechLayer]
    if {[$layer getRoutingLevel] > 7} {
      fail "signal pin $name is on [$layer getName]"
    }
    if {[regexp {^link_([xyz])([pn])_} $name -> dimension sign]} {
      set edge_y [expr {$sign eq "p" ? [$die yMax] : [$die yMin]}]
      set touching [expr {$sign eq "p" ? [$box yMax] == $edge_y : [$box yMin] == $edge_y}]
      # the partition pin of the same name, straight across the channel
      set field [string range $name 8 end]
      set iterm [[$block findInst u_port_$dimension$sign] findITerm link_$field]
      set pin_x [lindex [$iterm getAvgXY] 1]
      set aligned [expr {abs($pin_x - ([$box xMin] + [$box xMax]) / 2) <= 1}]
      if {!$touching || !$aligned} {
        if {[incr misplaced] <= 5} {
          fail "link pin $name is not on the [expr {$sign eq "p" ? "north" : "south"}] edge above its partition pin"
        }
      }
    } elseif {[$box xMin] != [$die xMin]} {
      if {[incr misplaced] <= 5} {
        fail "pin $name is not on the west edge"
      }
    }
  }
}
if {$misplaced > 5} {
  fail "[expr {$misplaced - 5}] more pins are misplaced"
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

if {[[$tech findLayer $max_routing_layer] getRoutingLevel] > 7} {
  fail "the flow lets signals route on $max_routing_layer"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach wire [$net getSWires] {
    fail "signal net [$net getName] has special wiring"
    break
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[[$shape getTechLayer] getRoutingLevel] > 7} {
      fail "signal net [$net getName] is routed on [[$shape getTechLayer] getName]"
      break
    }
  }
}
foreach level {8 9} {
  set layer [$tech findRoutingLayer $level]
  set shapes 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer} { incr shapes }
      }
    }
  }
  if {$shapes == 0} {
    fail "[$layer getName] carries no supply straps"
  }
}

if {$failures} {
  puts "CHECK top floorplan: $failures failures"
  exit 1
}
puts "CHECK top floorplan: pass"
