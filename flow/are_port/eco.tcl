# ============================================================================
# eco.tcl  Timing repair round on the routed partition
# ============================================================================

set flow_corners {SS FF}
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/are_port/setup.tcl

# The first round reads the main route (5_route) and writes 5_eco; the
# second reads the first's database and writes 5_eco2 (ECO_IN, ECO_OUT).
set eco_in  [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "5_route"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "5_eco"}]
read_db $build_dir/$eco_in.odb
read_sdc $sdc_file
load_parasitics
apply_dont_use
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_file
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, so both corners read the same
# SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/$eco_in.spef
foreach corner $flow_corners {
  read_spef -corner $corner $build_dir/$eco_in.spef
}
report_stage $eco_in

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

# A net whose extracted slew breaks the limit gets a stronger driver of the
# same kind, the smallest that meets the limit on these parasitics. The
# swap is applied in a session of its own (eco_resize.tcl), since
# extraction drops the router's patches from this one.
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

proc net_driver {pin_name} {
  set net [get_nets -of_objects [get_pins $pin_name]]
  foreach pin [get_pins -of_objects $net -filter "direction == output"] {
    return [get_cells -of_objects $pin]
  }
  return {}
}

# Each instance's place and cell before the round, so that the repair
# round below moves only new and resized cells.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

set resizes {}
set drivers {}
foreach pin [slew_violators] {
  set driver [net_driver $pin]
  if {$driver ne "" && [lsearch -exact $drivers [get_name $driver]] < 0} {
    lappend drivers [get_name $driver]
  }
}
# A driver that no stronger cell of its kind mends (a long wire's far
# loads) leaves the slew to the repair round below.
set swaps_suffice 1
foreach name $drivers {
  set cell   [get_cells $name]
  set master [get_property $cell ref_name]
  if {![regexp {^([A-Z0-9]+x)[0-9p]+f?(_ASAP7_75t_[A-Z]+)$} $master -> stem suffix]} {
    puts "eco: no stronger kind of $master for $name"
    set swaps_suffice 0
    continue
  }
  set candidates {}
  foreach lib_cell [get_lib_cells */${stem}*$suffix] {
    set lib_name [get_name $lib_cell]
    if {[regexp {^[A-Z0-9]+x([0-9]+)f?_} $lib_name -> drive] && ![get_property $lib_cell dont_use]} {
      lappend candidates [list $drive $lib_name]
    }
  }
  regexp {^[A-Z0-9]+x([0-9]+)} $master -> old_drive
  set chosen ""
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate drive lib_name
    if {$drive <= $old_drive} {
      continue
    }
    replace_cell $cell $lib_name
    set still 0
    foreach pin [slew_violators] {
      if {[get_name [net_driver $pin]] eq $name} {
        set still 1
      }
    }
    if {!$still} {
      set chosen $lib_name
      break
    }
  }
  if {$chosen eq ""} {
    replace_cell $cell $master
    puts "eco: no stronger $stem cell meets the slew limit behind $name"
    set swaps_suffice 0
    continue
  }
  lappend resizes [list $name $master $chosen]
  puts "eco: $name $master -> $chosen"
}
if {[llength $resizes]} {
  report_stage ${eco_out}_resized
  set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

# The make rule swaps the drivers listed here in a session of its own; the
# repair round below lists none, since it routes every net again.
set swaps_only [expr {[llength $resizes] && $swaps_suffice && $setup_slack >= 0 && $hold_slack >= 0}]
set handle [open $build_dir/$eco_out.resize w]
if {$swaps_only} {
  foreach resize $resizes {
    puts $handle $resize
  }
}
close $handle
if {$swaps_only} {
  puts "eco: [llength $resizes] drivers to swap"
  exit
}

# Extraction drops the router's patches from the session, so an unchanged
# database is copied rather than written again.
if {![llength $drivers] && $setup_slack >= 0 && $hold_slack >= 0} {
  puts "eco: nothing to repair"
  file copy -force $build_dir/$eco_in.odb $build_dir/$eco_out.odb
  exit
}
if {!$eco_repair} {
  error [format "eco: setup %.1f ps, hold %.1f ps and %d slew drivers left, and the repair round is off" \
    $setup_slack $hold_slack [llength $drivers]]
}

# ----------------------------------------------------------------------------
# Repair round on the extracted wires
# ----------------------------------------------------------------------------

# Slew, setup and hold are repaired on the extracted wires of every net
# that the round leaves unchanged. Every signal wire is then dropped and
# every net routed again, globally and in detail, as the main flow routes
# them: an incremental global route in this session re-routed the whole
# block, and the detailed router then met 700,000 markers.
set started [clock seconds]
proc elapsed {} {
  global started
  return [format "%.1f min" [expr {([clock seconds] - $started) / 60.0}]]
}
remove_fillers
repair_design -slew_margin $eco_slew_margin -cap_margin 10
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 2
report_stage ${eco_out}_repaired
puts "eco: repaired on the extracted wires after [elapsed]"

# Only new and resized cells move.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 3] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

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
puts "eco: $unrouted nets lose their wires after [elapsed]"

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set_global_routing_layer_adjustment $min_routing_layer $route_adjustment_m2
pin_access
global_route -congestion_report_file $report_dir/${eco_out}_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage ${eco_out}_grt
puts "eco: global route done after [elapsed]"

# Every flavour's fill, since the rows beside the wrapper's RVT clock gates
# need RVT fill.
set fill_masters {}
foreach cell $fill_cells {
  foreach vt $kit_vts {
    lappend fill_masters [regsub {_[A-Z]+$} $cell _$vt]
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

detailed_route \
  -output_drc $report_dir/${eco_out}_drc.rpt \
  -verbose 1
puts "eco: detailed route done after [elapsed]"
if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}

write_db $build_dir/$eco_out.odb
