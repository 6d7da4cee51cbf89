# ============================================================================
# floorplan.tcl  Port partition outline, scan flops, macros, pins, taps
# ============================================================================

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/are_port/setup.tcl

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
  read_lef $lef
}
read_lef $kit_macro_lef
read_verilog $build_dir/1_synth.v
link_design $design
read_sdc $sdc_file
load_parasitics
apply_dont_use

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline from the synthesized cells
# ----------------------------------------------------------------------------

# Every flop is counted at the area of the scan flop that replaces it.
set scan_master [[ord::get_db] findMaster $kit_scan_flop]
set scan_area   [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]

set flop_count 0
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match DFFHQN* [$master getName]]} {
    incr flop_count
    set cell_area [expr {$cell_area + $scan_area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $kit_site] ne "NULL"} {
    set site [$lib findSite $kit_site]
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

# an even row count puts the horizontal center line on a rail
set core_target [expr {($cell_area + $macro_area) / $floorplan_utilization}]
set row_count   [expr {2 * round(sqrt($core_target / $floorplan_aspect) / $row_height / 2)}]
set core_height [expr {$row_count * $row_height}]
set site_count  [expr {round($core_target / $core_height / $site_width)}]
set core_width  [expr {$site_count * $site_width}]

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan \
  -site $kit_site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set handle [open $report_dir/floorplan.txt w]
puts $handle [format "%-24s %10d" "flops" $flop_count]
puts $handle [format "%-24s %10.1f um2" "cells, flops as scan" $cell_area]
puts $handle [format "%-24s %10.1f um2" "macros" $macro_area]
puts $handle [format "%-24s %10.3f x %.3f um" "core" $core_width $core_height]
puts $handle [format "%-24s %10.3f x %.3f um" "die" $die_width $die_height]
puts $handle [format "%-24s %10.2f %%" "starting utilization" $utilization]
close $handle
puts [format "floorplan: core %.3f x %.3f um, utilization %.2f%%" $core_width $core_height $utilization]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/scan_swap.tcl

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core_x0 $core_margin
set core_y0 $core_margin
set quarter [expr {$core_width / $macro_count}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_cell} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != $macro_count} {
  error "floorplan: found [llength $macros] $macro_cell macros, expected $macro_count"
}

# one row across the middle, each at the west end of its quarter
set macro_master [[ord::get_db] findMaster $macro_cell]
set macro_width  [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
set macro_y [expr {$core_y0 + $row_height * round(($core_height - $macro_height) / 2 / $row_height)}]
set index 0
foreach name $macros {
  set macro_x [expr {$core_x0 + $site_width * round($index * $quarter / $site_width)}]
  place_macro -macro_name $name -location [list $macro_x $macro_y] -orientation $macro_orientation
  incr index
}

# Soft blockages beside each pin edge keep logic away from the macro pins,
# so that their hold buffers can sit next to them.
foreach name $macros {
  set box [[$block findInst $name] getBBox]
  set pin_x [expr {[$box xMax] + round($macro_halo * $dbu)}]
  set blockage [odb::dbBlockage_create $block $pin_x [$box yMin] \
    [expr {$pin_x + round($macro_pin_halo * $dbu)}] [$box yMax]]
  $blockage setSoft
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_tracks [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]]
set track_origin [lindex [$pin_layer_tracks getGridPatternX 0] 0]
set track_pitch  [expr {double([lindex [$pin_layer_tracks getGridPatternX 0] 2]) / $dbu}]
set slot_pitch   [expr {$track_pitch * $pin_pitch_tracks}]
set slot_origin  [expr {double($track_origin) / $dbu}]
set slot_count   [expr {int(($die_width - $slot_origin) / $slot_pitch)}]
set used_slots   [dict create north {} south {}]

# ports matching the pattern, in bit order
proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc interleave {first second} {
  set names {}
  foreach a $first b $second {
    lappend names {*}[concat $a $b]
  }
  return $names
}

# spread the ports evenly over the free slots of an edge between x0 and x1
proc place_edge_pins {names edge x0 x1} {
  global slot_pitch slot_origin used_slots pin_layer die_height
  set free {}
  set first [expr {int(ceil(($x0 - $slot_origin) / $slot_pitch))}]
  set last  [expr {int(floor(($x1 - $slot_origin) / $slot_pitch))}]
  for {set slot $first} {$slot <= $last} {incr slot} {
    if {$slot ni [dict get $used_slots $edge]} {
      lappend free $slot
    }
  }
  set count [llength $names]
  if {$count > [llength $free]} {
    error "pins: $count ports do not fit between $x0 and $x1 um on the $edge edge"
  }
  set y [expr {$edge eq "north" ? $die_height - 0.1 : 0.1}]
  set index 0
  foreach name $names {
    set slot [lindex $free [expr {int(($index + 0.5) * [llength $free] / $count)}]]
    dict lappend used_slots $edge $slot
    place_pin -pin_name $name -layer $pin_layer -location [list [expr {$slot_origin + $slot * $slot_pitch}] $y] \
      -pin_size {0.024 0.2} -force_to_die_boundary
    incr index
  }
}

set middle      [expr {$die_width / 2}]
set scan_stripe [expr {$core_width / $scan_chain_count}]

# Scan pins sit under the eight placement stripes of the chains, each chain
# entering at the stripe's west half and leaving at its east half.
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set stripe_x [expr {$core_x0 + $chain * $scan_stripe}]
  place_edge_pins [list "scan_in\[$chain\]"]  south [expr {$stripe_x + 0.25 * $scan_stripe}] [expr {$stripe_x + 0.5 * $scan_stripe}]
  place_edge_pins [list "scan_out\[$chain\]"] south [expr {$stripe_x + 0.5 * $scan_stripe}] [expr {$stripe_x + 0.75 * $scan_stripe}]
}

# Narrow buses and control gather at the middle of each edge, the clock in
# the centre.
set outer_control [concat \
  [port_names link_rx_meta*] [port_names link_rx_valid] [port_names link_rx_credit] rst_n clk \
  [port_names link_tx_credit] [port_names link_tx_valid] [port_names link_tx_meta*]]
set inner_control [concat \
  [port_names xbar_in_valid] [port_names xbar_in_tag*] [port_names xbar_in_credit] \
  [port_names cfg_*] [port_names ctl_*] [port_names mbist_*] test_mode scan_en \
  [port_names xbar_out_credit] [port_names xbar_out_valid] [port_names xbar_out_tag*] [port_names xbar_out_dest*]]

set outer_half [expr {0.5 * [llength $outer_control] * $slot_pitch * 1.1}]
set inner_half [expr {0.5 * [llength $inner_control] * $slot_pitch * 1.1}]
place_edge_pins $outer_control north [expr {$middle - $outer_half}] [expr {$middle + $outer_half}]
place_edge_pins $inner_control south [expr {$middle - $inner_half}] [expr {$middle + $inner_half}]

# Flit bits 64k to 64k+63 (elements 2k and 2k+1) face quarter k, which holds
# macro k and its two lanes.
set rx_flit  [port_names link_rx_flit*]
set tx_flit  [port_names link_tx_flit*]
set in_flit  [port_names xbar_in_flit*]
set out_flit [port_names xbar_out_flit*]
for {set k 0} {$k < $macro_count} {incr k} {
  set low  [expr {64 * $k}]
  set high [expr {64 * $k + 63}]
  set x0 [expr {$core_x0 + $k * $quarter}]
  set x1 [expr {$x0 + $quarter}]
  if {$k == 1} {
    set x1 [expr {$middle - $outer_half}]
  } elseif {$k == 2} {
    set x0 [expr {$middle + $outer_half}]
  }
  place_edge_pins [interleave [lrange $rx_flit $low $high] [lrange $tx_flit $low $high]] north $x0 $x1

  set x0 [expr {$core_x0 + $k * $quarter}]
  set x1 [expr {$x0 + $quarter}]
  if {$k == 1} {
    set x1 [expr {$middle - $inner_half}]
  } elseif {$k == 2} {
    set x0 [expr {$middle + $inner_half}]
  }
  place_edge_pins [interleave [lrange $in_flit $low $high] [lrange $out_flit $low $high]] south $x0 $x1
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: no edge given for [join $unplaced]"
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# the platform's rule: a tap every 25 um and at both ends of every row piece
tapcell \
  -distance 25 \
  -tapcell_master $kit_tap \
  -endcap_master $kit_tap \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/are_port/grid.tcl

write_db $build_dir/2_floorplan.odb
