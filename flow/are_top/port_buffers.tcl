# ============================================================================
# port_buffers.tcl  Link port buffers in the outer channels
# ============================================================================

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set site   [[lindex [$block getRows] 0] getSite]
set site_w [$site getWidth]
set row_h  [$site getHeight]

# ----------------------------------------------------------------------------
# Incremental global route
# ----------------------------------------------------------------------------

# Same layers and adjustments as the global route stage. The router is
# opened before the first edit, so that it records every net whose pins
# change and routes those alone. The session that sources this file closes
# it (global_route -end_incremental) ahead of the detailed route. A round
# that routes globally in a later session of its own sets
# port_buffers_global_route to 0.
if {![info exists port_buffers_global_route] || $port_buffers_global_route} {
  set_routing_layers -signal $min_routing_layer-$guide_top_layer -clock $min_clock_layer-$guide_top_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
  set_global_routing_layer_adjustment $min_routing_layer $route_adjustment_m2
  set_global_routing_layer_adjustment M3 $route_adjustment_m3
  set_global_routing_layer_adjustment $guide_top_layer 1.0
  global_route -start_incremental
}

# ----------------------------------------------------------------------------
# Channel rows
# ----------------------------------------------------------------------------

# Rows keep the taps' 2 um halo from the partitions, as the spine's rows
# do, and end at the core's edge. Orientation follows the spine's rows by
# row parity, so that every boundary keeps one supply net die-wide.
set channel_halo [expr {round(2.0 * $dbu)}]
set south_edge [$core yMax]
set north_edge 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_cell} continue
  set south_edge [expr {min($south_edge, [[$inst getBBox] yMin])}]
  set north_edge [expr {max($north_edge, [[$inst getBBox] yMax])}]
}

set spine_row    [lindex [$block getRows] 0]
set spine_parity [expr {(([[$spine_row getBBox] yMin] - [$core yMin]) / $row_h) % 2}]
set spine_orient [$spine_row getOrient]
proc row_orient {index} {
  global spine_parity spine_orient
  if {$index % 2 == $spine_parity} {
    return $spine_orient
  }
  expr {$spine_orient eq "R0" ? "MX" : "R0"}
}

set south_first 0
set south_last  [expr {($south_edge - $channel_halo - [$core yMin]) / $row_h - 1}]
set north_first [expr {int(ceil(($north_edge + $channel_halo - [$core yMin]) / double($row_h)))}]
set north_last  [expr {([$core yMax] - [$core yMin]) / $row_h - 1}]
set site_count  [expr {([$core xMax] - [$core xMin]) / $site_w}]

set channel_rows {}
foreach {first last} [list $south_first $south_last $north_first $north_last] {
  for {set index $first} {$index <= $last} {incr index} {
    set y [expr {[$core yMin] + $index * $row_h}]
    lappend channel_rows [odb::dbRow_create $block channel_row_$index $site [$core xMin] $y \
      [row_orient $index] HORIZONTAL $site_count $site_w]
  }
}
puts [format "port_buffers: %d channel rows, south %.3f to %.3f um, north %.3f to %.3f um" \
  [llength $channel_rows] \
  [expr {([$core yMin] + $south_first * $row_h) / double($dbu)}] \
  [expr {([$core yMin] + ($south_last + 1) * $row_h) / double($dbu)}] \
  [expr {([$core yMin] + $north_first * $row_h) / double($dbu)}] \
  [expr {([$core yMin] + ($north_last + 1) * $row_h) / double($dbu)}]]

# ----------------------------------------------------------------------------
# Channel supply
# ----------------------------------------------------------------------------

# Block vias of the spine's grid, made again only if the grid has none of
# that name.
proc power_via {name layers rows cols cut_x cut_y spacing bottom top} {
  set block [ord::get_db_block]
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set tech [ord::get_db_tech]
  set params [odb::dbViaParams]
  $params setBottomLayer [$tech findLayer [lindex $layers 0]]
  $params setCutLayer    [$tech findLayer [lindex $layers 1]]
  $params setTopLayer    [$tech findLayer [lindex $layers 2]]
  $params setNumCutRows $rows
  $params setNumCutCols $cols
  $params setXCutSize $cut_x
  $params setYCutSize $cut_y
  $params setXCutSpacing $spacing
  $params setYCutSpacing $spacing
  $params setXBottomEnclosure [lindex $bottom 0]
  $params setYBottomEnclosure [lindex $bottom 1]
  $params setXTopEnclosure [lindex $top 0]
  $params setYTopEnclosure [lindex $top 1]
  set via [odb::dbVia_create $block $name]
  $via setViaParams $params
  return $via
}

set rail_length [expr {[$core xMax] - [$core xMin]}]
set rail_cuts   [expr {($rail_length + 18) / 36}]
set via_rail  [power_via via1_2_${rail_length}_18_1_${rail_cuts}_36_36 {M1 V1 M2} 1 $rail_cuts 18 18 18 {0 0} {2 0}]
set via_m2_m3 [power_via VIA23_1_3_36_36 {M2 V2 M3} 1 3 18 18 18 {5 0} {0 5}]
set via_m3_m4 [power_via VIA34_1_2_58_52 {M3 V3 M4} 1 2 18 24 34 {5 5} {11 0}]
set via_m4_m5 [power_via VIA45_1_2_58_58 {M4 V4 M5} 1 2 24 24 34 {11 0} {19 11}]
set via_m5_m6 [power_via via5_6_120_288_1_2_58_322 {M5 V5 M6} 1 2 24 288 34 {19 0} {0 0}]

set m1 [$tech findLayer M1]
set m2 [$tech findLayer M2]
set m3 [$tech findLayer M3]
set swires [dict create]
foreach name {VDD VSS} {
  dict set swires $name [odb::dbSWire_create [$block findNet $name] ROUTED]
}

# Rails: M1 and M2 on every row boundary, as the spine's followpins
set rail_half 9
set rail_x    [expr {([$core xMin] + [$core xMax]) / 2}]
set boundaries {}
foreach {first last} [list $south_first $south_last $north_first $north_last] {
  for {set index $first} {$index <= $last + 1} {incr index} {
    set y [expr {[$core yMin] + $index * $row_h}]
    # an R0 row has VSS along its bottom edge and VDD along its top
    set row_is_r0 [expr {[row_orient [expr {min($index, $last)}]] eq "R0"}]
    set is_bottom [expr {$index <= $last}]
    set net [expr {$is_bottom == $row_is_r0 ? "VSS" : "VDD"}]
    lappend boundaries [list $y $net]
    foreach layer [list $m1 $m2] {
      odb::dbSBox_create [dict get $swires $net] $layer [$core xMin] [expr {$y - $rail_half}] \
        [$core xMax] [expr {$y + $rail_half}] FOLLOWPIN
    }
    odb::dbSBox_create [dict get $swires $net] $via_rail $rail_x $y FOLLOWPIN
  }
}

# M5 carries the link wires across the channels, so the rails rise on M3
# straps instead, and reach M5 only through short stacks under the M6
# straps that cross the channel. Each stack stands on an M5 track in a
# 0.384 um gap between link pins, 72 nm clear of the tracks on either side
# (the spacing of wide M5), so that every link wire keeps a straight run.
set strap_width  90
set strap_pitch  [expr {round(5.40 * $dbu)}]
set strap_offset [expr {round(2.70 * $dbu)}]
set pad_half     60
set pad_clear    [expr {$pad_half + 72 + 12}]

lassign [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] m5_origin - m5_step
lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] m4_origin - m4_step
set link_x {}
foreach port [$block getBTerms] {
  if {![string match link_* [$port getName]]} continue
  lappend link_x [lindex [$port getFirstPinLocation] 1]
}
set link_x [lsort -integer -unique $link_x]

proc clear_of_links {x} {
  global link_x pad_clear
  foreach pin_x $link_x {
    if {abs($pin_x - $x) < $pad_clear} {
      return 0
    }
  }
  return 1
}

# M6 straps of each net that cross a channel's rows
set channel_spans {}
foreach {first last} [list $south_first $south_last $north_first $north_last] {
  lappend channel_spans [list [expr {[$core yMin] + $first * $row_h}] [expr {[$core yMin] + ($last + 1) * $row_h}]]
}
set m6_straps {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6" || [$box getDY] != 288} continue
      set middle [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach span $channel_spans {
        if {$middle > [lindex $span 0] && $middle < [lindex $span 1]} {
          lappend m6_straps [list $name $middle [$box xMin] [$box xMax]]
        }
      }
    }
  }
}

set strap_count 0
set stack_count 0
for {set nominal [expr {[$core xMin] + $strap_offset}]} {$nominal < [$core xMax] - $strap_offset} \
    {incr nominal [expr {$strap_pitch / 2}]} {
  set net [expr {(($nominal - [$core xMin] - $strap_offset) / ($strap_pitch / 2)) % 2 ? "VSS" : "VDD"}]

  # nearest M5 track with room for a stack
  set base [expr {$m5_origin + (($nominal - $m5_origin) / $m5_step) * $m5_step}]
  set x ""
  for {set shift 0} {$shift < 40} {incr shift} {
    foreach candidate [list [expr {$base + $shift * $m5_step}] [expr {$base - $shift * $m5_step}]] {
      if {$x eq "" && [clear_of_links $candidate]} {
        set x $candidate
      }
    }
    if {$x ne ""} break
  }
  if {$x eq ""} {
    error "port_buffers: no room for a $net strap near [expr {$nominal / double($dbu)}] um"
  }
  set swire [dict get $swires $net]

  foreach span $channel_spans {
    lassign $span y0 y1
    odb::dbSBox_create $swire $m3 [expr {$x - $strap_width / 2}] [expr {$y0 - 14}] \
      [expr {$x + $strap_width / 2}] [expr {$y1 + 14}] STRIPE
    incr strap_count
    foreach boundary $boundaries {
      lassign $boundary y boundary_net
      if {$boundary_net eq $net && $y >= $y0 && $y <= $y1} {
        odb::dbSBox_create $swire $via_m2_m3 $x $y STRIPE
      }
    }
    foreach strap $m6_straps {
      lassign $strap strap_net middle strap_x0 strap_x1
      if {$strap_net ne $net || $middle < $y0 || $middle > $y1} continue
      if {$x - $pad_half < $strap_x0 || $x + $pad_half > $strap_x1} continue
      set m4_y [expr {$m4_origin + round(($middle - $m4_origin) / double($m4_step)) * $m4_step}]
      odb::dbSBox_create $swire $via_m3_m4 $x $m4_y STRIPE
      odb::dbSBox_create $swire $via_m4_m5 $x $m4_y STRIPE
      odb::dbSBox_create $swire $via_m5_m6 $x $middle STRIPE
      incr stack_count
    }
  }
}
puts "port_buffers: $strap_count M3 straps, $stack_count stacks to the M6 straps"

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# One at each end of a row and every 25 um between, staggered by half that
# from row to row, so that no cell stands more than 19 um from a tap.
set tap_master   [[ord::get_db] findMaster $kit_tap]
set tap_w        [$tap_master getWidth]
set tap_distance [expr {round(25.0 * $dbu)}]
set tap_count 0
foreach row $channel_rows {
  set x0 [[$row getBBox] xMin]
  set x1 [expr {[[$row getBBox] xMax] - $tap_w}]
  set y  [[$row getBBox] yMin]
  set places [list $x0 $x1]
  set start [expr {$x0 + ((($y - [$core yMin]) / $row_h) % 2) * $tap_distance / 2 + $tap_distance}]
  for {set x $start} {$x < $x1 - $tap_distance / 2} {incr x $tap_distance} {
    lappend places [expr {$x0 + (($x - $x0) / $site_w) * $site_w}]
  }
  foreach x $places {
    set tap [odb::dbInst_create $block $tap_master channel_tap_$tap_count]
    $tap setOrient [$row getOrient]
    $tap setLocation $x $y
    $tap setPlacementStatus LOCKED
    incr tap_count
  }
}
puts "port_buffers: $tap_count taps"

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------

# A link input, timed from the top's mean clock arrival, reaches the
# partition's pin up to 33 ps inside the pin's hold time at FF. Inputs
# therefore take the slowest LVT delay cell (about 36 ps at FF), which
# their 265 ps of setup slack at SS carries. Outputs take the plain buffer.
set input_buffer_cell  HB4xp67_ASAP7_75t_L
set output_buffer_cell BUFx2_ASAP7_75t_L

# Buffers are spread over eight rows across the middle of each channel,
# in turn along the edge, each under its port.
set buffer_rows 8
set row_choices {}
foreach {first last} [list $south_first $south_last $north_first $north_last] {
  set middle [expr {($first + $last + 1) / 2 - $buffer_rows / 2}]
  set choice {}
  for {set index $middle} {$index < $middle + $buffer_rows} {incr index} {
    lappend choice $index
  }
  lappend row_choices $choice
}

set link_ports {}
foreach port [$block getBTerms] {
  if {[string match link_* [$port getName]]} {
    lappend link_ports [list [lindex [$port getFirstPinLocation] 1] [lindex [$port getFirstPinLocation] 2] $port]
  }
}
set link_ports [lsort -integer -index 0 $link_ports]
unset_dont_touch [get_nets link_*]

set counts [dict create south 0 north 0]
set buffers {}
set new_cells [dict create]
set changed_nets {}
foreach entry $link_ports {
  lassign $entry port_x port_y port
  set side [expr {$port_y < [$core yMin] ? "south" : "north"}]
  set choice [lindex $row_choices [expr {$side eq "south" ? 0 : 1}]]
  set index [lindex $choice [expr {[dict get $counts $side] % $buffer_rows}]]
  dict incr counts $side

  set name [string map {[ _ ] {}} [$port getName]]
  set net  [$port getNet]
  if {[$port getIoType] eq "INPUT"} {
    set cell $input_buffer_cell
    set loads {}
    foreach iterm [$net getITerms] {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name ${name}_buffer -net_name ${name}_inner
    set net    [$port getNet]
    set buffer [[lindex [$net getITerms] 0] getInst]
    set inner  [[$buffer findITerm Y] getNet]
  } else {
    set cell $output_buffer_cell
    insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -buffer_name ${name}_buffer -net_name ${name}_inner
    set net    [$port getNet]
    set buffer [[lindex [$net getITerms] 0] getInst]
    set inner  [[$buffer findITerm A] getNet]
  }

  # insert_buffer appends a number to the names it is given
  $buffer rename ${name}_buffer
  $inner rename ${name}_inner
  set width [[$buffer getMaster] getWidth]
  set x [expr {[$core xMin] + (($port_x - $width / 2 - [$core xMin]) / $site_w) * $site_w}]
  $buffer setOrient [row_orient $index]
  $buffer setLocation $x [expr {[$core yMin] + $index * $row_h}]
  $buffer setPlacementStatus PLACED
  lappend buffers [list $buffer $port_x]
  dict set new_cells $buffer 1
  lappend changed_nets $net $inner
}
set_dont_touch [get_nets link_*]
puts "port_buffers: [llength $buffers] buffers, [dict get $counts south] south and [dict get $counts north] north"

# Only the new cells may move. Every other placed cell is locked for the
# legalization and given back its status after it.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells $inst]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

set worst 0.0
set total 0.0
foreach entry $buffers {
  lassign $entry buffer port_x
  set box [$buffer getBBox]
  set offset [expr {abs(([$box xMin] + [$box xMax]) / 2 - $port_x) / double($dbu)}]
  set worst [expr {max($worst, $offset)}]
  set total [expr {$total + $offset}]
  if {[$box yMin] > $south_edge && [$box yMax] < $north_edge} {
    error "port_buffers: [$buffer getName] left the channel"
  }
}
puts [format "port_buffers: buffers %.2f um from their ports on average, %.2f um at most" \
  [expr {$total / [llength $buffers]}] $worst]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# The spine's rows were filled before its route. The same fill and decaps
# go into the channel rows now, ahead of the detailed route.
set fill_masters {}
foreach cell $fill_cells {
  foreach vt $kit_vts {
    lappend fill_masters [regsub {_[A-Z]+$} $cell _$vt]
  }
}
filler_placement -prefix channel_fill_ $fill_masters
global_connect

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------

# The port nets keep their names and the old wires from port to partition
# pin; the inner nets have none yet. Both are routed again from scratch.
set destroyed 0
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "port_buffers: wires of $destroyed port nets destroyed, [llength $changed_nets] nets to route"
