# ============================================================================
# eco2.tcl  Second repair round on the routed top, functional mode
# ============================================================================

set flow_corners {SS FF}
source $::env(FLOW_DIR)/are_top/late_setup.tcl
source $::env(FLOW_DIR)/are_top/eco_track.tcl
source $::env(FLOW_DIR)/are_top/eco_insert.tcl

read_db $build_dir/5_eco2_shift.odb
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_file
load_parasitics
apply_dont_use
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]

# The shift round's new nets have no extracted wires yet and read as pin
# loads alone.
foreach corner $flow_corners {
  read_spef -corner $corner $build_dir/5_eco.spef
}
report_stage 5_eco2_before

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set started [clock seconds]
proc elapsed {} {
  global started
  format "%.1f min" [expr {([clock seconds] - $started) / 60.0}]
}
eco_snapshot

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

# The keep-out's routing obstructions hold no metal. At their full 40 um
# width the router spaced wires from them as from wide metal, and one wire
# beside the M4 obstruction kept a marker through run 16 and run 17. They
# take the layer's minimum width for spacing, which keeps every wire out of
# the keep-out and at the minimum space from its edge.
set keepout_obstructions 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || [$obstruction getInstance] ne "NULL"} {
    continue
  }
  if {[$box getDX] >= round(40.0 * $dbu) && [$box getDY] >= round(40.0 * $dbu)} {
    $obstruction setEffectiveWidth [$layer getWidth]
    incr keepout_obstructions
  }
}
puts "eco2: $keepout_obstructions keep-out obstructions take the minimum width for spacing"

# ----------------------------------------------------------------------------
# Global router
# ----------------------------------------------------------------------------

# The router is opened before the first edit, so that it gives new guides
# to every net that this round changes, among the guides of every other net.
set_routing_layers -signal $min_routing_layer-$guide_top_layer -clock $min_clock_layer-$guide_top_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set_global_routing_layer_adjustment $min_routing_layer $route_adjustment_m2
set_global_routing_layer_adjustment M3 $route_adjustment_m3
set_global_routing_layer_adjustment $guide_top_layer 1.0
global_route -start_incremental

# ----------------------------------------------------------------------------
# Link port buffers
# ----------------------------------------------------------------------------

# ECO_PORT_BUFFERS=0 leaves the buffers in the outer channels out of the
# round.
if {![info exists ::env(ECO_PORT_BUFFERS)] || $::env(ECO_PORT_BUFFERS) ne "0"} {
  set port_buffers_global_route 0
  source $::env(FLOW_DIR)/are_top/port_buffers.tcl
  puts "eco2: port buffers placed after [elapsed]"
}
eco_keep_link_nets

# ----------------------------------------------------------------------------
# Clock pin slew
# ----------------------------------------------------------------------------

# A register far from its branch's other loads, on a branch net that was
# routed again, sees the branch's long wire. It gets a leaf buffer beside it.
# The partitions' clock pins are the top tree's own leaves and stay.
set clock_slew_target 70.0
set clock_leaves 0
foreach pin [all_registers -clock_pins] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew <= $clock_slew_target} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq "" || [[[$iterm getInst] getMaster] getName] eq $partition_cell} {
    continue
  }
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  lassign [$iterm getAvgXY] ok x y
  eco_insert BUFx4_ASAP7_75t_L [list $name] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] eco_clock_leaf_[incr clock_leaves]
  puts [format "eco2: clock leaf %d for %s at %.1f ps" $clock_leaves $name $slew]
}
puts "eco2: $clock_leaves clock leaf buffers after [elapsed]"

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[string match "*VIOLATED*" $line]} {
      lappend pins [lindex $line 0]
    }
  }
  return $pins
}

proc driver_iterm {pin_name} {
  set pins [get_pins -quiet $pin_name]
  if {![llength $pins]} {
    set pins [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
  }
  if {[llength $pins] != 1} {
    puts "eco2: no single pin $pin_name"
    return NULL
  }
  set iterm [sta::sta_to_db_pin $pins]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return NULL
  }
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return NULL
}

# A net whose loads spread over more than 40 um gets a repeater for each
# quarter of its loads around their centre; a shorter one gets one repeater
# halfway to its far loads.
set repeaters 0
set drivers {}
foreach pin_name [slew_violators] {
  set driver [driver_iterm $pin_name]
  if {$driver ne "NULL" && [lsearch -exact $drivers $driver] < 0} {
    lappend drivers $driver
  }
}
foreach driver $drivers {
  set net [$driver getNet]
  set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  lassign [$driver getAvgXY] ok driver_x driver_y
  set loads {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    lassign [$load getAvgXY] ok x y
    lappend loads [list "[[$load getInst] getName]/[[$load getMTerm] getName]" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  if {[llength $loads] == 0} {
    continue
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set spread [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set center_x [expr {[tcl::mathop::+ 0.0 {*}$xs] / [llength $xs]}]
  set center_y [expr {[tcl::mathop::+ 0.0 {*}$ys] / [llength $ys]}]
  set groups [dict create]
  if {$spread > 40.0 && [llength $loads] >= 4} {
    foreach load $loads {
      set quarter [expr {([lindex $load 1] >= $center_x) + 2 * ([lindex $load 2] >= $center_y)}]
      dict lappend groups $quarter $load
    }
  } else {
    set driver_x [expr {$driver_x / double($dbu)}]
    set driver_y [expr {$driver_y / double($dbu)}]
    set far 0.0
    foreach load $loads {
      set far [expr {max($far, hypot([lindex $load 1] - $driver_x, [lindex $load 2] - $driver_y))}]
    }
    if {$far < 10.0} {
      continue
    }
    foreach load $loads {
      if {hypot([lindex $load 1] - $driver_x, [lindex $load 2] - $driver_y) >= $far / 2} {
        dict lappend groups far $load
      }
    }
  }
  dict for {group members} $groups {
    set names [lmap load $members { lindex $load 0 }]
    set x [expr {[tcl::mathop::+ 0.0 {*}[lmap load $members { lindex $load 1 }]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ 0.0 {*}[lmap load $members { lindex $load 2 }]] / [llength $members]}]
    if {$group eq "far"} {
      set x [expr {($x + $driver_x) / 2}]
      set y [expr {($y + $driver_y) / 2}]
    }
    eco_insert BUFx6f_ASAP7_75t_L $names $x $y eco2_slew_[incr repeaters]
    puts [format "eco2: repeater %d at %.1f, %.1f um takes %d loads of %s (%.0f um spread)" \
      $repeaters $x $y [llength $names] $driver_name $spread]
  }
}
puts "eco2: $repeaters repeaters for slew after [elapsed]"
report_stage 5_eco2_slew

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------

repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 2
report_stage 5_eco2_repaired
puts "eco2: timing repaired after [elapsed]"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

remove_fillers
eco_place_changed
set fill_masters {}
foreach cell $fill_cells {
  foreach vt $kit_vts {
    lappend fill_masters [regsub {_[A-Z]+$} $cell _$vt]
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Wires to route again
# ----------------------------------------------------------------------------

set rerouted [eco_unroute_changed]

# The wire beside the keep-out that kept its marker is routed again under
# the obstructions' new spacing.
foreach name {net1822} {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}

# The router can stop at an untouched pin beside a changed cell that finds
# no access point under its old wires (DRT-1231). The signal nets of every
# cell within a micron of a changed one, on its row or the rows beside it,
# are routed again too. Clock nets keep their wires unless they changed.
set near   [expr {round(1.0 * $dbu)}]
set row_h  [expr {round(0.27 * $dbu)}]
set bin_w  [expr {round(10.0 * $dbu)}]
set changed_bins [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]] || ![eco_inst_changed $inst]} {
    continue
  }
  set box [$inst getBBox]
  set row [expr {[$box yMin] / $row_h}]
  for {set bin [expr {([$box xMin] - $near) / $bin_w}]} {$bin <= ([$box xMax] + $near) / $bin_w} {incr bin} {
    dict lappend changed_bins $row,$bin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set neighbours 0
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set row [expr {[$box yMin] / $row_h}]
  set hit 0
  foreach near_row [list [expr {$row - 1}] $row [expr {$row + 1}]] {
    for {set bin [expr {[$box xMin] / $bin_w}]} {$bin <= [$box xMax] / $bin_w && !$hit} {incr bin} {
      if {![dict exists $changed_bins $near_row,$bin]} {
        continue
      }
      foreach changed [dict get $changed_bins $near_row,$bin] {
        lassign $changed x0 y0 x1 y1
        if {[$box xMax] > $x0 - $near && [$box xMin] < $x1 + $near
            && [$box yMax] > $y0 - $row_h && [$box yMin] < $y1 + $row_h} {
          set hit 1
          break
        }
      }
    }
  }
  if {!$hit} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
      incr neighbours
    }
  }
}
puts "eco2: $rerouted nets to route again, $neighbours of them beside changed cells, after [elapsed]"

global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/5_eco2_congestion.rpt
write_db $build_dir/5_eco2_edit.odb
