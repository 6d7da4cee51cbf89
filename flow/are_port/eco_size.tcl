# ============================================================================
# eco_size.tcl  Size-up round on the routed partition: the edit
# ============================================================================

# The last few setup misses after the second routed repair round are
# mended by stronger cells alone, with no new cell and no pin swap, so
# that the second round's global route still serves every net and the
# detailed route (eco_size_route.tcl) follows the same guides. Run 32's
# second round left -5.4 ps on 2 endpoints.

set flow_corners {SS FF}
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/are_port/setup.tcl

# setup margin of the size-up on the extracted wires (ps)
set size_margin 8

read_db $build_dir/5_eco2.odb
set block [ord::get_db_block]
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_file
load_parasitics
apply_dont_use

# Every net first takes a placement estimate, which the extracted wires
# then replace.
estimate_parasitics -placement
foreach corner $flow_corners {
  read_spef -corner $corner $build_dir/5_eco2.spef
}
report_stage 5_eco2_extracted

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# On a routed database the resizer would take the router's wires and
# estimate every net again; while it runs the database reads as not
# routed, so the extracted wires stay.
rename design_is_routed saved_design_is_routed
proc design_is_routed {args} {
  return 0
}
repair_timing -setup -setup_margin $size_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal \
  -skip_size_down -skip_vt_swap -skip_crit_vt_swap -skip_pin_swap
rename design_is_routed {}
rename saved_design_is_routed design_is_routed
report_stage 5_eco3_sized

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "eco_size: new cell $name"
  }
  if {[lindex [dict get $before $name] 3] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    puts "eco_size: $name [lindex [dict get $before $name] 3] -> [[$inst getMaster] getName]"
  }
}

# Fill on each resized cell's row, within twice its width on both sides,
# makes way; every other cell is locked while the resized cells are
# legalized, and fill then closes the gaps.
set removed 0
foreach inst $changed {
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  foreach other [$block getInsts] {
    if {![regexp {^(FILLER|DECAP)} [[$other getMaster] getName]]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box yMin] == [$box yMin] && [$other_box xMax] > [$box xMin] - 2 * $width
        && [$other_box xMin] < [$box xMax] + 2 * $width} {
      odb::dbInst_destroy $other
      incr removed
    }
  }
}
puts "eco_size: [llength $changed] cells resized, $removed fill cells make way"
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set fill_masters {}
foreach cell $fill_cells {
  foreach vt $kit_vts {
    lappend fill_masters [regsub {_[A-Z]+$} $cell _$vt]
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# The nets of each resized cell lose their wires and keep their guides.
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
puts "eco_size: $rerouted nets to route again"
write_db $build_dir/5_eco3_edit.odb
