# ============================================================================
# check_floorplan.tcl  Hold the placed partition to its floorplan rules
# ============================================================================

source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/are_port/setup.tcl

set build_dir $::env(BUILD_DIR)
set placed_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/3_place.odb"}]
set mutation  [expr {[info exists ::env(CHECK_MUTATION)] ? $::env(CHECK_MUTATION) : ""}]

set failures 0
proc verdict {rule ok detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-14s %s" $rule $detail]
  } else {
    puts [format "FAIL  %-14s %s" $rule $detail]
    incr failures
  }
}

proc microns {value} {
  return [expr {double($value) / 1000}]
}

# ----------------------------------------------------------------------------
# Starting utilization, from the floorplan database
# ----------------------------------------------------------------------------

# cells and macros over the core before placement, taps aside
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $build_dir/2_floorplan.odb
set start_block [[$floorplan getChip] getBlock]
set used 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $kit_tap} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set start_core [$start_block getCoreArea]
set utilization [expr {100.0 * $used / ([$start_core dx] * double([$start_core dy]))}]
set target [expr {100.0 * $floorplan_utilization}]
verdict utilization [expr {abs($utilization - $target) <= 2.0}] \
  [format "%.2f%% at the floorplan, target %.0f%% +-2" $utilization $target]

# ----------------------------------------------------------------------------
# Placed database and the test mutations
# ----------------------------------------------------------------------------

read_db $placed_db
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# A mutation damages the loaded copy, so that the matching rule must fail.
if {$mutation eq "pin"} {
  set box [[lindex [[$block findBTerm "link_rx_flit\[0\]"] getBPins] 0] getBBox]
  place_pin -pin_name "link_rx_flit\[0\]" -layer M5 -pin_size {0.024 0.2} \
    -location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] 0.1]
  puts "mutation: link_rx_flit\[0\] moved to the inner edge"
} elseif {$mutation eq "macro"} {
  set macro [lindex [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $macro_cell ? [$inst getName] : [continue]}
  }]] 0]
  [$block findInst $macro] setPlacementStatus PLACED
  [$block findInst $macro] setOrient R0
  puts "mutation: $macro turned to R0"
} elseif {$mutation ne ""} {
  error "unknown mutation $mutation"
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set aspect [expr {double([$core dx]) / [$core dy]}]
verdict aspect [expr {abs($aspect / $floorplan_aspect - 1.0) <= 0.05}] \
  [format "core %.3f x %.3f um, %.3f:1, target %.1f:1 +-5%%" [microns [$core dx]] [microns [$core dy]] $aspect $floorplan_aspect]

# ----------------------------------------------------------------------------
# Pin edges
# ----------------------------------------------------------------------------

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set misplaced {}
set outer_count 0
set inner_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[matches $name $outer_edge_ports]} {
    incr outer_count
    if {[$box yMax] != [$die yMax]} {
      lappend misplaced "$name (not on the outer edge)"
    }
  } elseif {[matches $name $inner_edge_ports]} {
    incr inner_count
    if {[$box yMin] != [$die yMin]} {
      lappend misplaced "$name (not on the inner edge)"
    }
  } else {
    lappend misplaced "$name (no edge rule)"
  }
}
verdict pins [expr {[llength $misplaced] == 0}] \
  "$outer_count outer, $inner_count inner[expr {[llength $misplaced] ? ", wrong: [join [lrange $misplaced 0 4] {, }]" : ""}]"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# A macro faces its lanes when its signal pins and the cells on its own
# nets (those that no other macro shares) lie on the same side of its
# centre.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_cell} {
    lappend macros $inst
  }
}
set center_y [expr {([$core yMin] + [$core yMax]) / 2}]
set problems {}
set row_y {}
foreach macro $macros {
  set box [$macro getBBox]
  set macro_x [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend row_y [$box yMin]
  if {[$box yMin] > $center_y || [$box yMax] < $center_y} {
    lappend problems "[$macro getName] off the center line"
  }
  set pin_sum 0
  set pin_count 0
  set cell_sum 0
  set cell_count 0
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      incr pin_sum $x
      incr pin_count
    }
    set others {}
    set shared 0
    foreach other [[$iterm getNet] getITerms] {
      set inst [$other getInst]
      if {$inst eq $macro} {
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        set shared 1
      }
      lappend others $inst
    }
    if {$shared} {
      continue
    }
    foreach inst $others {
      lassign [$inst getLocation] x y
      incr cell_sum $x
      incr cell_count
    }
  }
  set pin_side  [expr {$pin_sum / max($pin_count, 1) > $macro_x ? "east" : "west"}]
  set cell_side [expr {$cell_sum / max($cell_count, 1) > $macro_x ? "east" : "west"}]
  if {$pin_side ne $cell_side} {
    lappend problems "[$macro getName] pins face $pin_side, its cells lie $cell_side"
  }
}
if {[llength [lsort -unique $row_y]] > 1} {
  lappend problems "macros not in one row"
}
verdict macros [expr {[llength $macros] == $macro_count && [llength $problems] == 0}] \
  "[llength $macros] of $macro_count[expr {[llength $problems] ? ", [join $problems {, }]" : ", one row on the center line, pins toward their lanes"}]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set tech [ord::get_db_tech]
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [[$tech findLayer M6] getRoutingLevel]} {
        lappend high [$bterm getName]
      }
    }
  }
}
verdict layers [expr {$top_level <= [[$tech findLayer M6] getRoutingLevel] && [llength $high] == 0}] \
  "signal routing up to $max_routing_layer, [llength $high] pins above M6"

# ----------------------------------------------------------------------------
# Strap share of the M5 and M6 tracks
# ----------------------------------------------------------------------------

# A track is taken when a wire of minimum width on it would break the
# minimum spacing to a strap.
proc strap_share {layer_name region} {
  lassign $region x0 y0 x1 y1
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set reach [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set grid [$block findTrackGrid $layer]
  set pattern [expr {$vertical ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}]
  lassign $pattern origin count step
  lassign [expr {$vertical ? [list $x0 $x1 $y0 $y1] : [list $y0 $y1 $x0 $x1]}] low high along_low along_high
  set straps {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        lassign [expr {$vertical ? [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] \
                                 : [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]}] across_min across_max along_min along_max
        if {$along_max > $along_low && $along_min < $along_high} {
          lappend straps [list $across_min $across_max]
        }
      }
    }
  }
  set straps [lsort -unique $straps]
  set total 0
  set taken 0
  for {set track $origin} {$track < $origin + $count * $step} {incr track $step} {
    if {$track < $low || $track > $high} {
      continue
    }
    incr total
    foreach strap $straps {
      if {$track > [lindex $strap 0] - $reach && $track < [lindex $strap 1] + $reach} {
        incr taken
        break
      }
    }
  }
  return [expr {100.0 * $taken / max($total, 1)}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set shares [list M5 core [strap_share M5 [box_list $core]] M6 core [strap_share M6 [box_list $core]]]
foreach macro $macros {
  lappend shares M5 [$macro getName] [strap_share M5 [box_list [$macro getBBox]]]
  lappend shares M6 [$macro getName] [strap_share M6 [box_list [$macro getBBox]]]
}
set worst 0.0
set listed {}
foreach {layer area share} $shares {
  set worst [expr {max($worst, $share)}]
  lappend listed [format "%s %.1f%%" $layer $share]
}
verdict straps [expr {$worst <= 15.0}] "tracks taken over the core and each macro: [join $listed {, }], limit 15%"

# The M6 supply pins mirror onto themselves about the core's center line,
# each strap onto one of its own net.
set center2 [expr {[$core yMin] + [$core yMax]}]
set unmatched {}
foreach net {VDD VSS} {
  set centers {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
        lappend centers [expr {[$box yMin] + [$box yMax]}]
      }
    }
  }
  set centers [lsort -integer -unique $centers]
  foreach center $centers {
    if {[expr {2 * $center2 - $center}] ni $centers} {
      lappend unmatched "$net at [microns [expr {$center / 2}]]"
    }
  }
  lappend m6_counts "$net [llength $centers]"
}
verdict symmetry [expr {[llength $unmatched] == 0}] \
  "M6 straps [join $m6_counts {, }][expr {[llength $unmatched] ? ", unmatched: [join [lrange $unmatched 0 3] {, }]" : ", mirrored about the center line"}]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# the scan inputs and the scan_out port reached from a net through buffers
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[scan_loads $next]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $kit_scan_flop} {
    incr scan_flops
  }
}
set chain_lengths {}
set chain_problems {}
set visited 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [$bterm getNet]
  set length 0
  set last ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend chain_problems "chain $chain splits or stops after $length flops"
      break
    }
    set next [lindex $loads 0]
    if {[string match *dbBTerm* $next]} {
      if {[$next getName] ne "scan_out\[$chain\]"} {
        lappend chain_problems "chain $chain ends at [$next getName]"
      }
      break
    }
    incr length
    set last [$next getName]
    set net [[$next findITerm QN] getNet]
    if {$length > $scan_flops} {
      lappend chain_problems "chain $chain loops"
      break
    }
  }
  if {[regexp {(^|\.)meta(\$|$)} $last]} {
    lappend chain_problems "chain $chain ends on the synchronizer stage $last"
  }
  lappend chain_lengths $length
  incr visited $length
}
set shortest [tcl::mathfunc::min {*}$chain_lengths]
set longest  [tcl::mathfunc::max {*}$chain_lengths]
if {$visited != $scan_flops} {
  lappend chain_problems "$visited of $scan_flops scan flops on chains"
}
if {$longest > 1.1 * $shortest} {
  lappend chain_problems "lengths $shortest to $longest"
}
verdict chains [expr {[llength $chain_problems] == 0}] \
  "[llength $chain_lengths] of $scan_chain_count, lengths [join $chain_lengths { }][expr {[llength $chain_problems] ? ", [join $chain_problems {, }]" : ""}]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "FLOORPLAN CHECK FAIL ($failures rules)"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
exit 0
