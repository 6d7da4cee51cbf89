# ============================================================================
# floorplan.tcl  Die, partitions, keep-out and pins of are_top
# ============================================================================

source $::env(FLOW_DIR)/are_top/setup.tcl

read_physical
read_verilog $build_dir/1_synth.v
link_design $design

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

proc snap {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

# ----------------------------------------------------------------------------
# Outline from the partition
# ----------------------------------------------------------------------------

# Origins sit on 0.432 um in x (site, M3 and M5 pitches) and on whole rows in
# y, so that the mirrored copies keep their pins on the top's tracks.
set port_master [[ord::get_db] findMaster $partition_cell]
set part_w [expr {[$port_master getWidth] / double($dbu)}]
set part_h [expr {[$port_master getHeight] / double($dbu)}]

set row_h    0.27
set x_grid   0.432
set spine_h  [snap $spine_height $row_h]

set x_step   [snap [expr {$part_w + $channel}] $x_grid]
set column_x [list [snap $channel $x_grid]]
lappend column_x [expr {[lindex $column_x 0] + $x_step}]
lappend column_x [expr {[lindex $column_x 1] + $x_step}]
set die_w [snap [expr {[lindex $column_x 2] + $part_w + $channel}] $x_grid]

set south_y  [snap $channel $row_h]
set spine_lo [snap [expr {$south_y + $part_h}] $row_h]
set spine_hi [expr {$spine_lo + $spine_h}]
set north_y  $spine_hi
set die_h    [snap [expr {$north_y + $part_h + $channel}] $row_h]

puts [format "OUTLINE die %.3f x %.3f um, partition %.3f x %.3f um, spine %.3f um" \
  $die_w $die_h $part_w $part_h $spine_h]

# The core spans the die, so that the grid's straps cover the partitions too,
# and rows are then kept in the spine alone.
set margin_x [expr {2 * $x_grid}]
set margin_y [expr {4 * $row_h}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $margin_x $margin_y [expr {$die_w - $margin_x}] [expr {$die_h - $margin_y}]]
set spine_lo_dbu [expr {round($spine_lo * $dbu)}]
set spine_hi_dbu [expr {round($spine_hi * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $spine_lo_dbu || [$box yMax] > $spine_hi_dbu} {
    odb::dbRow_destroy $row
  }
}
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# The north row stands as drawn and the south row is mirrored, so that every
# link edge faces the die edge and each dimension faces itself across the spine.
foreach column {0 1 2} dimension {x y z} {
  set x [lindex $column_x $column]
  place_inst -name u_port_${dimension}p -location [list $x $north_y] -orientation R0 -status FIRM
  place_inst -name u_port_${dimension}n -location [list $x $south_y] -orientation MX -status FIRM
}

# ----------------------------------------------------------------------------
# Keep-out for the thermal sensor and process monitor
# ----------------------------------------------------------------------------

# Centered on the channel between the middle and east columns and on the spine.
set keepout_cx [expr {([lindex $column_x 1] + $part_w + [lindex $column_x 2]) / 2.0}]
set keepout_cy [expr {($spine_lo + $spine_hi) / 2.0}]
set keepout [list \
  [expr {$keepout_cx - $keepout_size / 2}] [expr {$keepout_cy - $keepout_size / 2}] \
  [expr {$keepout_cx + $keepout_size / 2}] [expr {$keepout_cy + $keepout_size / 2}]]
set keepout_dbu [lmap value $keepout { expr {round($value * $dbu)} }]
puts [format "KEEPOUT %.3f %.3f %.3f %.3f" {*}$keepout]

odb::dbBlockage_create $block {*}$keepout_dbu
foreach level {1 2 3 4 5 6 7} {
  odb::dbObstruction_create $block [$tech findLayer M$level] {*}$keepout_dbu
}

# Rows crossing the keep-out are split around it, so that no rail, tap or
# filler is made inside.
lassign $keepout_dbu kx0 ky0 kx1 ky1
set site_w [[[lindex [$block getRows] 0] getSite] getWidth]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $ky0 || [$box yMin] >= $ky1} continue
  set name   [$row getName]
  set site   [$row getSite]
  set orient [$row getOrient]
  set x0     [$box xMin]
  set x1     [$box xMax]
  set y      [$box yMin]
  odb::dbRow_destroy $row
  set left_sites [expr {($kx0 - $x0) / $site_w}]
  odb::dbRow_create $block ${name}_west $site $x0 $y $orient HORIZONTAL $left_sites $site_w
  set east_x [expr {$x0 + int(ceil(($kx1 - $x0) / double($site_w))) * $site_w}]
  set right_sites [expr {($x1 - $east_x) / $site_w}]
  odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $right_sites $site_w
}

# ----------------------------------------------------------------------------
# Link pins over the partitions' own
# ----------------------------------------------------------------------------

# Each link port lands on the die edge straight above or below the partition
# pin of the same name, on the same layer and width. Most of them meet that
# pin by wire alone, and the few that the top gates in reset stay beside it.
set link_ports {}
foreach port [$block getBTerms] {
  if {![regexp {^link_([xyz][pn])_(.*)$} [$port getName] -> suffix field]} continue
  set inst  [$block findInst u_port_$suffix]
  set iterm [$inst findITerm link_$field]
  set pin_box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  set layer [[$pin_box getTechLayer] getName]
  set width [expr {([$pin_box xMax] - [$pin_box xMin]) / double($dbu)}]
  set x [expr {[lindex [$iterm getAvgXY] 1] / double($dbu)}]
  set y [expr {[$inst getOrient] eq "R0" ? $die_h : 0.0}]
  place_pin -pin_name [$port getName] -layer $layer -location [list $x $y] \
    -pin_size [list $width [expr {2 * $width}]] -force_to_die_boundary
  lappend link_ports [$port getName]
}
puts "LINK PINS [llength $link_ports]"

# ----------------------------------------------------------------------------
# West edge pins
# ----------------------------------------------------------------------------

# Stream, APB, TAP, scan, clock and reset pins share the west end of the spine,
# beside the local endpoint.
set west_ports {}
foreach port [$block getBTerms] {
  if {[$port getName] ni $link_ports && [$port getSigType] eq "SIGNAL"} {
    lappend west_ports [$port getName]
  }
}
set_io_pin_constraint -pin_names $west_ports -region left:[expr {$spine_lo + 1}]-[expr {$spine_hi - 1}]
place_pins -hor_layers $west_pin_layer -ver_layers $link_pin_layer -min_distance 0.096

# ----------------------------------------------------------------------------
# Scan flops, taps and grid
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/scan_swap.tcl

tapcell -distance 25 \
  -tapcell_master $kit_tap \
  -endcap_master $kit_tap \
  -halo_width_x 2 -halo_width_y 2

source $::env(FLOW_DIR)/are_top/grid.tcl

write_db $build_dir/2_floorplan.odb
