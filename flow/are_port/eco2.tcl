# ============================================================================
# eco2.tcl  Second repair round on the routed partition: the edit
# ============================================================================

# The first round (eco.tcl) routes every net again from a fresh global
# route. Its edit took setup from -32.6 to +7.8 ps on the extracted wires,
# and the new route put -35.2 ps back on other paths: each full route
# lays the long nets of many loads out anew, and their far pins come out
# up to some 40 ps slower or faster. This round keeps the route: it
# repairs on the first round's extracted wires, gives the changed nets
# guides by an incremental global route among everyone else's, and takes
# the wires off only those nets and the nets of the cells beside a changed
# one. eco2_route.tcl then routes them with every other wire kept.

set flow_corners {SS FF}
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/are_port/setup.tcl

read_db $build_dir/5_eco.odb
# Fill goes first: removed after the parasitics are read, it leaves them
# inconsistent (EST-0104 at the first repair).
remove_fillers
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_file
load_parasitics
apply_dont_use
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]

# Every net first takes a placement estimate, which the extracted wires
# then replace, so that a net that a repair changes is estimated again
# from its placement.
estimate_parasitics -placement
foreach corner $flow_corners {
  read_spef -corner $corner $build_dir/5_eco.spef
}
report_stage 5_eco_extracted

set started [clock seconds]
proc elapsed {} {
  global started
  return [format "%.1f min" [expr {([clock seconds] - $started) / 60.0}]]
}

# ----------------------------------------------------------------------------
# Record of the routed state
# ----------------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set net_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set net_before [$net getName] [net_pins $net]
  }
}
proc inst_changed {inst} {
  global before
  set name [$inst getName]
  if {![dict exists $before $name]} {
    return 1
  }
  set state [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  expr {[dict get $before $name] ne $state}
}

# ----------------------------------------------------------------------------
# Repair on the extracted wires
# ----------------------------------------------------------------------------

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set_global_routing_layer_adjustment $min_routing_layer $route_adjustment_m2
global_route -start_incremental

# On a routed database the resizer takes the router's wires as its
# parasitics source and estimates every net again, which would drop the
# extracted wires. While a repair runs the database reads as not routed,
# so the extracted wires stay on every net that the repair leaves alone.
proc on_extracted {args} {
  rename design_is_routed saved_design_is_routed
  proc design_is_routed {args} {
    return 0
  }
  set failed [catch {uplevel 1 $args} message options]
  rename design_is_routed {}
  rename saved_design_is_routed design_is_routed
  if {$failed} {
    return -options $options $message
  }
}

repair_design -slew_margin $eco_slew_margin -cap_margin 10
report_stage 5_eco2_design
on_extracted repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal
on_extracted repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 2
report_stage 5_eco2_repaired
puts "eco2: repaired on the extracted wires after [elapsed]"

# Only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 3] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------

# Every net whose pins changed, or one of whose cells moved or changed.
set changed_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set changed [expr {![dict exists $net_before [$net getName]] || [dict get $net_before [$net getName]] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[inst_changed [$iterm getInst]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    odb::dbWire_destroy [$net getWire]
    incr changed_nets
  }
}

# The router can stop at an untouched pin beside a changed cell that finds
# no access point under its old wires (DRT-1231): the nets of every cell
# within a micron of a changed one, on its row or the rows beside it, lose
# their wires too.
set near   [expr {round(1.0 * $dbu)}]
set row_h  [expr {round(0.27 * $dbu)}]
set bin_w  [expr {round(10.0 * $dbu)}]
set changed_bins [dict create]
foreach inst [$block getInsts] {
  if {[inst_changed $inst]} {
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $row_h}]
    for {set bin [expr {([$box xMin] - $near) / $bin_w}]} {$bin <= ([$box xMax] + $near) / $bin_w} {incr bin} {
      dict lappend changed_bins $row,$bin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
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
    for {set bin [expr {([$box xMin] - $near) / $bin_w}]} {$bin <= ([$box xMax] + $near) / $bin_w && !$hit} {incr bin} {
      if {![dict exists $changed_bins $near_row,$bin]} {
        continue
      }
      foreach box_changed [dict get $changed_bins $near_row,$bin] {
        lassign $box_changed x0 y0 x1 y1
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
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr neighbours
    }
  }
}

global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/5_eco2_congestion.rpt
set unguided 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getGuides]] == 0
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unguided
  }
}
puts "eco2: $changed_nets changed nets and $neighbours nets beside changed cells to route again, $unguided of them without guides, after [elapsed]"
if {$unguided} {
  error "eco2: $unguided nets to route have no guides"
}

# Every flavour's fill, as in the main flow.
set fill_masters {}
foreach cell $fill_cells {
  foreach vt $kit_vts {
    lappend fill_masters [regsub {_[A-Z]+$} $cell _$vt]
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

write_db $build_dir/5_eco2_edit.odb
