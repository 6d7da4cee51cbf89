# ============================================================================
# place.tcl  Top placement, scan stitch and placed timing
# ============================================================================

source $::env(FLOW_DIR)/are_top/setup.tcl

read_db $build_dir/2_floorplan.odb
read_sdc $sdc_file
load_parasitics
set_wire_rc -clock -layer M5
apply_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

set block [ord::get_db_block]
set started [clock seconds]
proc elapsed {} {
  global started
  format "%.1f min" [expr {([clock seconds] - $started) / 60.0}]
}

# The scan enable and test mode stay free in the flow, so that their nets are
# buffered and shift paths are timed. Sign-off holds them by case analysis.
unset_case_analysis [get_ports {scan_en test_mode}]

# The link ports meet the partitions' link pins by wire alone.
set_dont_touch [get_nets link_*]

# Synthesis buffers go, so that the resizer buffers from placed wires.
remove_buffers

# ----------------------------------------------------------------------------
# Reset feeds to the partitions' outer edges
# ----------------------------------------------------------------------------

# Each partition takes its reset at its outer edge, across the partition from
# the spine. A buffer of its own at the spine's edge, straight under or over
# that pin, drives the crossing, since no cell can stand on the way.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_cell} continue
  set name  [string range [$inst getName] end-1 end]
  set iterm [$inst findITerm rst_n]
  set pin_x [lindex [$iterm getAvgXY] 1]
  set box   [$inst getBBox]
  set edge  [expr {[$inst getOrient] eq "R0" ? [$box yMin] : [$box yMax]}]

  # the spine row next to the partition, and the site under the pin
  set row [lindex [lsort -command [list apply {{edge a b} {
    expr {abs([[$a getBBox] yMin] + [[$a getBBox] yMax] - 2 * $edge) - abs([[$b getBBox] yMin] + [[$b getBBox] yMax] - 2 * $edge)}
  }} $edge] [$block getRows]] 0]
  set site_w [[$row getSite] getWidth]
  set row_x  [lindex [$row getOrigin] 0]
  set x      [expr {$row_x + (($pin_x - $row_x) / $site_w) * $site_w}]

  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list [$inst getName]/rst_n] \
    -buffer_name reset_feed_$name -net_name reset_feed_${name}_net
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal]} {
      set buffer [$driver getInst]
    }
  }
  $buffer setOrient [$row getOrient]
  $buffer setLocation $x [lindex [$row getOrigin] 1]
  $buffer setPlacementStatus FIRM
  set_dont_touch [get_nets [[$iterm getNet] getName]]
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The west pins are placed again once the cells they serve have a place.
global_placement -skip_io -density $place_density
place_pins -hor_layers $west_pin_layer -ver_layers $link_pin_layer -min_distance 0.096
# Timing-driven placement is left off: its resizer stops with RSZ-2008 on
# nets whose wires run over the partitions, where no buffer can stand.
global_placement -density $place_density
puts "place: global placement done after [elapsed]"

# The feeds may now shift by a site or two when the rows are legalized.
foreach inst [$block getInsts] {
  if {[string match reset_feed_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Trees for the wide control nets
# ----------------------------------------------------------------------------

# Nets such as the core reset and the sequencer's clears reach a hundred
# gates or more across the spine. Repair along their placed wires strings
# repeaters in series (15 deep on the reset), so each net with more than
# tree_min_loads loads over more than tree_min_span first gets a tree by
# location. Its loads are halved across the longer side until a group holds
# at most tree_fanout, and a buffer at the middle of each group drives it.
set tree_fanout    24
set tree_min_loads 48
set tree_min_span  150.0
set tree_cell      [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set tree_count     0

proc split_loads {loads} {
  global tree_fanout
  if {[llength $loads] <= $tree_fanout} {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half   [expr {[llength $sorted] / 2}]
  return [concat \
    [split_loads [lrange $sorted 0 [expr {$half - 1}]]] \
    [split_loads [lrange $sorted $half end]]]
}

proc build_tree {net} {
  global block tree_fanout tree_cell tree_count
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y]
    }
    if {[llength $loads] <= $tree_fanout} {
      return
    }
    foreach group [split_loads $loads] {
      set name   tree_[incr tree_count]
      set buffer [odb::dbInst_create $block $tree_cell $name]
      set branch [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load iterm x y
        $iterm disconnect
        $iterm connect $branch
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
    }
  }
}

# Port nets, clock nets and held nets keep their own repair.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tree_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
  set loads 0
  set clock 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK GCLK}} {
      set clock 1
    }
    if {[$iterm isInputSignal]} {
      incr loads
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {$clock || $loads <= $tree_min_loads} continue
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$span > $tree_min_span} {
    lappend tree_nets [list [$net getName] $loads]
  }
}
foreach entry $tree_nets {
  build_tree [$block findNet [lindex $entry 0]]
}
puts "place: [llength $tree_nets] nets buffered by location with $tree_count buffers"

# Each tree buffer stands at its group's centre, and where the loads of
# many nets share a centre the buffers pile up: in run 13, 129 tree buffers
# stood in one 10 um bin at the crossbar's middle, whose cells then took
# 80% of its area, and run 14's detailed route was left with 270 markers
# after 14 iterations, most of them in that spot, where the repair's
# buffers on the tree's wires had joined them. Once the repair has run, a
# tree or repair buffer whose 10 um bin would go over tree_bin_cap of its
# free row area moves to the centre of the nearest bin, at most
# tree_bin_reach bins away, that has room; legalization follows.
set tree_bin_cap   0.55
set tree_bin_reach 4

proc bin_overlap {box x0 y0 x1 y1} {
  set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
  set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
  expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}
}

proc spread_tree_buffers {} {
  global block dbu tree_bin_cap tree_bin_reach
  set size [expr {10 * $dbu}]

  # free row area of each bin: rows stop at the partitions, and the
  # keep-out is a hard blockage over rows
  set room [dict create]
  set blockages [lmap blockage [$block getBlockages] { $blockage getBBox }]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set by [expr {([$box yMin] + [$box yMax]) / 2 / $size}]
    for {set bx [expr {[$box xMin] / $size}]} {$bx * $size < [$box xMax]} {incr bx} {
      set x0 [expr {$bx * $size}]
      set x1 [expr {$x0 + $size}]
      set area [bin_overlap $box $x0 [$box yMin] $x1 [$box yMax]]
      foreach blockage $blockages {
        set area [expr {$area - [bin_overlap $blockage $x0 [$box yMin] $x1 [$box yMax]]}]
      }
      dict set room $bx,$by [expr {$area + ([dict exists $room $bx,$by] ? [dict get $room $bx,$by] : 0.0)}]
    }
  }

  # area of the cells in each bin, tree buffers last
  set used [dict create]
  set buffers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[string match BUF* [$master getName]] && [$inst getPlacementStatus] eq "PLACED"
        && ![regexp {^(input|output|reset_feed_)} [$inst getName]]} {
      lappend buffers $inst
      continue
    }
    set box [$inst getBBox]
    set key [expr {([$box xMin] + [$box getDX] / 2) / $size}],[expr {([$box yMin] + [$box getDY] / 2) / $size}]
    dict set used $key [expr {[$box getDX] * double([$box getDY]) + ([dict exists $used $key] ? [dict get $used $key] : 0.0)}]
  }

  set moved 0
  foreach inst $buffers {
    set box  [$inst getBBox]
    set area [expr {[$box getDX] * double([$box getDY])}]
    set bx   [expr {([$box xMin] + [$box getDX] / 2) / $size}]
    set by   [expr {([$box yMin] + [$box getDY] / 2) / $size}]
    set best {}
    for {set reach 0} {$reach <= $tree_bin_reach && $best eq ""} {incr reach} {
      set best_distance {}
      for {set dx -$reach} {$dx <= $reach} {incr dx} {
        for {set dy -$reach} {$dy <= $reach} {incr dy} {
          if {max(abs($dx), abs($dy)) != $reach} continue
          set key [expr {$bx + $dx}],[expr {$by + $dy}]
          if {![dict exists $room $key] || [dict get $room $key] < 0.3 * $size * $size} continue
          set filled [expr {$area + ([dict exists $used $key] ? [dict get $used $key] : 0.0)}]
          if {$filled > $tree_bin_cap * [dict get $room $key]} continue
          set distance [expr {abs($dx) + abs($dy)}]
          if {$best_distance eq "" || $distance < $best_distance} {
            set best $key
            set best_distance $distance
          }
        }
      }
    }
    if {$best eq ""} {
      set best $bx,$by
    }
    dict set used $best [expr {$area + ([dict exists $used $best] ? [dict get $used $best] : 0.0)}]
    if {$best ne "$bx,$by"} {
      lassign [split $best ,] nx ny
      $inst setLocation [expr {$nx * $size + $size / 2}] [expr {$ny * $size + $size / 2}]
      incr moved
    }
  }
  return $moved
}

# ----------------------------------------------------------------------------
# Electrical repair and legalization
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs
estimate_parasitics -placement

# Configuration and control nets fan out to all six partitions across the
# spine. A bound on wire length buffers them, since the partitions' pins
# state no transition limit that would.
repair_design -max_wire_length 150
puts "place: [spread_tree_buffers] tree and repair buffers moved to bins with room"
detailed_placement
puts "place: repair_design and legalization done after [elapsed]"

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage 3_place_before_repair
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
puts "place: repair_timing and legalization done after [elapsed]"

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------

# Buffers and scan flops added since the grid was made get their supplies.
global_connect

# The densest 10 um bins of standard cells, the measure of the spot above
set bin_size [expr {10 * $dbu}]
set bin_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set box [$inst getBBox]
  set key [expr {([$box xMin] + [$box getDX] / 2) / $bin_size}],[expr {([$box yMin] + [$box getDY] / 2) / $bin_size}]
  set share [expr {double([$box getDX]) * [$box getDY] / ($bin_size * $bin_size)}]
  if {[dict exists $bin_area $key]} {
    set share [expr {$share + [dict get $bin_area $key]}]
  }
  dict set bin_area $key $share
}
set densest [lrange [lsort -real -decreasing -stride 2 -index 1 $bin_area] 0 5]
puts [format "place: densest 10 um bins %s" [join [lmap {key share} $densest {
  lassign [split $key ,] bx by
  format "(%d, %d) um %.0f%%" [expr {$bx * 10}] [expr {$by * 10}] [expr {100 * $share}]
}] ", "]]

estimate_parasitics -placement
report_stage 3_place
write_db $build_dir/3_place.odb
puts "placed: [llength [$block getInsts]] instances after [elapsed]"
