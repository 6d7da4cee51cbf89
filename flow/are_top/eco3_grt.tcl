# ============================================================================
# eco3_grt.tcl  The third round's netlist, spread where it is dense and
#               routed globally again, every net
# ============================================================================

# The routes that kept most wires and rerouted the round's changes did not
# converge (runs 18 to 20): the router's first iteration rewrote the whole
# top anyway, the kept nets had no guides, and the markers stayed in the
# crossbar core, where the three rounds had brought cell utilisation to
# 53.4% against 14.7% for the whole top. This stage starts from the last
# repair session's database, drops every signal wire, gives the cells of
# the densest 10 um bins a site of padding on each side, so that detailed
# placement spreads them and leaves room between pins, and routes every
# net globally on the main flow's layer settings. The detailed route
# (route.tcl) then routes every net from these guides.

source $::env(FLOW_DIR)/are_top/eco_corner.tcl

read_db $build_dir/5_eco3_shift_ff.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ::eco_started [clock seconds]
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_file
load_parasitics

# Bins of 10 um, and cells whose bin holds more than this share of its row
# area take the padding.
set bin_size      [expr {10 * $dbu}]
set pad_share     0.40
set pad_sites     1
# The crossbar core window that runs 18 to 20 measured (um).
set core_window   {190 120 260 200}

remove_fillers

set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
  $net clearGuides
}
puts "eco3_grt: $unrouted nets lose their wires after [elapsed]"

proc box_overlap {box x0 y0 x1 y1} {
  set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
  set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
  expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}
}

# Free row area of each bin: rows less the keep-out's hard blockage.
set room [dict create]
set blockages [lmap blockage [$block getBlockages] { $blockage getBBox }]
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set by [expr {[$box yMin] / $bin_size}]} {$by * $bin_size < [$box yMax]} {incr by} {
    for {set bx [expr {[$box xMin] / $bin_size}]} {$bx * $bin_size < [$box xMax]} {incr bx} {
      set x0 [expr {$bx * $bin_size}]
      set y0 [expr {$by * $bin_size}]
      set x1 [expr {$x0 + $bin_size}]
      set y1 [expr {$y0 + $bin_size}]
      set area [box_overlap $box $x0 $y0 $x1 $y1]
      foreach blockage $blockages {
        set area [expr {$area - [box_overlap $blockage \
          [expr {max($x0, [$box xMin])}] [expr {max($y0, [$box yMin])}] \
          [expr {min($x1, [$box xMax])}] [expr {min($y1, [$box yMax])}]]}]
      }
      set before [expr {[dict exists $room $bx,$by] ? [dict get $room $bx,$by] : 0.0}]
      dict set room $bx,$by [expr {$before + $area}]
    }
  }
}

# Cell area by bin, from each cell's centre; also the window's figures.
proc bin_use {} {
  global block bin_size core_window dbu
  set used [dict create]
  set cells 0
  set window_area 0.0
  set window_cells 0
  lassign [lmap value $core_window { expr {$value * $dbu} }] wx0 wy0 wx1 wy1
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    set cx [expr {[$box xMin] + [$box getDX] / 2}]
    set cy [expr {[$box yMin] + [$box getDY] / 2}]
    set key [expr {$cx / $bin_size}],[expr {$cy / $bin_size}]
    set area [expr {double([$box getDX]) * [$box getDY]}]
    set before [expr {[dict exists $used $key] ? [dict get $used $key] : 0.0}]
    dict set used $key [expr {$before + $area}]
    incr cells
    if {$cx >= $wx0 && $cx < $wx1 && $cy >= $wy0 && $cy < $wy1} {
      set window_area [expr {$window_area + $area}]
      incr window_cells
    }
  }
  list $used $cells $window_area $window_cells
}

proc report_use {label} {
  global room core_window dbu
  lassign [bin_use] used cells window_area window_cells
  set shares {}
  set window_room 0.0
  set total_room 0.0
  set total_used 0.0
  lassign $core_window wx0 wy0 wx1 wy1
  dict for {key area} $room {
    lassign [split $key ,] bx by
    set total_room [expr {$total_room + $area}]
    if {$bx * 10 >= $wx0 && $bx * 10 < $wx1 && $by * 10 >= $wy0 && $by * 10 < $wy1} {
      set window_room [expr {$window_room + $area}]
    }
    if {$area > 0} {
      set cell_area [expr {[dict exists $used $key] ? [dict get $used $key] : 0.0}]
      lappend shares $key [expr {$cell_area / $area}]
    }
  }
  dict for {key area} $used {
    set total_used [expr {$total_used + $area}]
  }
  set densest [lrange [lsort -real -decreasing -stride 2 -index 1 $shares] 0 9]
  set over 0
  foreach {key share} $shares {
    if {$share > 0.5} {
      incr over
    }
  }
  puts [format "eco3_grt: %s: %d cells, %.1f%% of the rows; crossbar core window %d cells, %.1f%%; %d bins over 50%%; densest %s" \
    $label $cells [expr {100.0 * $total_used / $total_room}] $window_cells [expr {100.0 * $window_area / $window_room}] $over \
    [join [lmap {key share} [lrange $densest 0 5] {
      lassign [split $key ,] bx by
      format "(%d, %d) um %.0f%%" [expr {$bx * 10}] [expr {$by * 10}] [expr {100 * $share}]
    }] ", "]]
  return $shares
}

set shares [report_use "before the spread"]

# The cells of the bins over the share take the padding.
set dense_bins [dict create]
foreach {key share} $shares {
  if {$share > $pad_share} {
    dict set dense_bins $key 1
  }
}
set padded {}
set start_location [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  dict set start_location [$inst getName] [$inst getLocation]
  if {[$inst getPlacementStatus] ni {PLACED}} {
    continue
  }
  set box [$inst getBBox]
  set key [expr {([$box xMin] + [$box getDX] / 2) / $bin_size}],[expr {([$box yMin] + [$box getDY] / 2) / $bin_size}]
  if {[dict exists $dense_bins $key]} {
    lappend padded [$inst getName]
  }
}
puts "eco3_grt: [llength $padded] cells in [dict size $dense_bins] bins over [expr {round(100 * $pad_share)}]% take $pad_sites site of padding on each side"
if {[llength $padded] == 0} {
  error "eco3_grt: no cell found to pad"
}
# By exact name: the names' escaped brackets would read as patterns.
set padded_cells {}
foreach name $padded {
  set cell [sta::find_instance $name]
  if {$cell eq "NULL" || $cell eq ""} {
    error "eco3_grt: cannot find cell $name in the timing network"
  }
  lappend padded_cells $cell
}
set_placement_padding -instances $padded_cells -left $pad_sites -right $pad_sites
detailed_placement
check_placement -verbose

# Displacement of every cell that moved
set moved 0
set largest 0
set sum 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_location $name]} {
    continue
  }
  lassign [dict get $start_location $name] x0 y0
  lassign [$inst getLocation] x1 y1
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$distance > 0} {
    incr moved
    incr sum $distance
    set largest [expr {max($largest, $distance)}]
  }
}
puts [format "eco3_grt: detailed placement moved %d cells, %.2f um on average, %.2f um at most, after %s" \
  $moved [expr {$moved ? $sum / double($moved) / $dbu : 0.0}] [expr {$largest / double($dbu)}] [elapsed]]
report_use "after the spread"
global_connect

# ----------------------------------------------------------------------------
# Global route of every net, on the main flow's settings (global_route.tcl)
# ----------------------------------------------------------------------------

set_routing_layers -signal $min_routing_layer-$guide_top_layer -clock $min_clock_layer-$guide_top_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set_global_routing_layer_adjustment $min_routing_layer $route_adjustment_m2
set_global_routing_layer_adjustment M3 $route_adjustment_m3
set_global_routing_layer_adjustment $guide_top_layer 1.0

pin_access
global_route -congestion_report_file $report_dir/5_eco3_congestion.rpt -verbose
puts "eco3_grt: global route done after [elapsed]"

estimate_parasitics -global_routing
report_stage 5_eco3_grt
write_db $build_dir/5_eco3_grt.odb
puts "eco3_grt: written after [elapsed]"
