# ============================================================================
# straps.tcl  Supply straps, tracks and regions of a level
# ============================================================================

# Sourced by drop.tcl before the sources are changed. Writes one line a
# record, in um, for scripts/grid_tracks.py and scripts/ir_map.py.

set grid_file [open $out_dir/${level}_grid.tsv w]

proc um {value} {
  global dbu
  format %.4f [expr {double($value) / $dbu}]
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

puts $grid_file [join [list die {*}[box_um [$block getDieArea]]] \t]
puts $grid_file [join [list core {*}[box_um [$block getCoreArea]]] \t]

# ----------------------------------------------------------------------------
# Layers and tracks
# ----------------------------------------------------------------------------

foreach level_number {1 2 3 4 5 6 7 8 9} {
  set layer [$tech findLayer M$level_number]
  set direction [$layer getDirection]
  puts $grid_file [join [list layer M$level_number $direction [um [$layer getWidth]] [um [$layer getSpacing]]] \t]
  set track_grid [$block findTrackGrid $layer]
  if {$track_grid eq "NULL"} continue
  if {$direction eq "VERTICAL"} {
    for {set index 0} {$index < [$track_grid getNumGridPatternsX]} {incr index} {
      lassign [$track_grid getGridPatternX $index] origin count step
      puts $grid_file [join [list tracks M$level_number [um $origin] $count [um $step]] \t]
    }
  } else {
    for {set index 0} {$index < [$track_grid getNumGridPatternsY]} {incr index} {
      lassign [$track_grid getGridPatternY $index] origin count step
      puts $grid_file [join [list tracks M$level_number [um $origin] $count [um $step]] \t]
    }
  }
}

# ----------------------------------------------------------------------------
# Straps
# ----------------------------------------------------------------------------

set strap_count 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      puts $grid_file [join [list strap [[$box getTechLayer] getName] $net_name {*}[box_um $box]] \t]
      incr strap_count
    }
  }
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Macros and partitions with their halos, the keep-out (the M4 obstruction
# that no instance owns) and the span of the rows between the partitions,
# which is the top's spine.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set kind [expr {[$master getName] eq "are_port" ? "partition" : "macro"}]
  set halo [$inst getHalo]
  set margins {0 0 0 0}
  if {$halo ne "NULL"} {
    set margins [box_um $halo]
  }
  puts $grid_file [join [list $kind [$inst getName] {*}[box_um [$inst getBBox]] {*}$margins] \t]
}

foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M4" || [$obstruction getInstance] ne "NULL"} continue
  puts $grid_file [join [list keepout {*}[box_um $box]] \t]
}

# The spine's rows lie between the two rows of partitions; the rows of the
# link port buffers in the outer channels lie outside them. A level with no
# partition counts every row.
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set below [$die yMin]
set above [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "are_port"} continue
  set box [$inst getBBox]
  if {[$box yMax] <= $middle} {
    set below [expr {max($below, [$box yMax])}]
  } elseif {[$box yMin] >= $middle} {
    set above [expr {min($above, [$box yMin])}]
  }
}
set rows_low  [$die yMax]
set rows_high [$die yMin]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $below || [$box yMax] > $above} continue
  set rows_low  [expr {min($rows_low, [$box yMin])}]
  set rows_high [expr {max($rows_high, [$box yMax])}]
}
if {$rows_high <= $rows_low} {
  error "straps: no row lies between the partitions"
}
puts $grid_file [join [list rows [um $rows_low] [um $rows_high]] \t]

close $grid_file
puts "STRAPS $strap_count shapes on VDD and VSS, $out_dir/${level}_grid.tsv"
