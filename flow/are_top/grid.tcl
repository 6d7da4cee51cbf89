# ============================================================================
# grid.tcl  Power grid of are_top, M1 to M9
# ============================================================================

source $::env(FLOW_DIR)/are_top/bumps.tcl

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Strap plan
# ----------------------------------------------------------------------------

# Layer  width  pair pitch  tracks taken by a VDD and VSS pair
#  M5    0.120   5.40        6 of 112  (5.3%)
#  M6    0.288   6.48       10 of 101  (9.9%, spine limit 10%)
#  M7    0.544   6.40       18 of 100  (18.0%, spine limit 20%)
#  M7    0.544   3.20       18 of 50   (36%, over the partitions alone)
#  M8    2.000   6.25       power only, eight pairs to a bump pitch
#  M9    2.000   6.25       power only, eight pairs to a bump pitch
# M8 and M9 are at the 2.0 um that the technology LEF allows, which leaves
# 1.125 um between a pair's straps against the 1.0 um rule for wide metal.
set m5_width 0.120
set m5_pitch 5.40
set m6_width 0.288
set m6_pitch 6.48
set m7_width 0.544
set m7_pitch 6.40
set m8_width 2.000
set m8_pitch [expr {$bump_pitch / 8}]
set m9_width 2.000
set m9_pitch [expr {$bump_pitch / 8}]

# M8 and M9 straps sit a quarter pitch either side of each bump row and
# column, so that every 16 um pad covers two straps of each net whatever its
# place in the array. Offsets give the first strap center from the core edge.
set die [[ord::get_db_block] getDieArea]
set core [[ord::get_db_block] getCoreArea]
set die_w [expr {[$die xMax] / 1000.0}]
set die_h [expr {[$die yMax] / 1000.0}]
lassign [lindex [bump_sites $die_w $die_h] 0] first_column first_row
set m8_offset [expr {fmod($first_row - [$core yMin] / 1000.0 - 0.75 * $m8_pitch + 2 * $bump_pitch, $m8_pitch)}]
set m9_offset [expr {fmod($first_column - [$core xMin] / 1000.0 - 0.75 * $m9_pitch + 2 * $bump_pitch, $m9_pitch)}]
puts [format "GRID M8 offset %.3f, M9 offset %.3f" $m8_offset $m9_offset]

# Gap between the VDD and VSS straps of a pair, on the manufacturing grid.
proc half_gap {pitch width} {
  expr {floor(($pitch / 2 - $width) * 1000) / 1000.0}
}

# ----------------------------------------------------------------------------
# Spine and die grid
# ----------------------------------------------------------------------------

define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing [half_gap $m5_pitch $m5_width] \
  -pitch $m5_pitch -offset 2.7
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing [half_gap $m6_pitch $m6_width] \
  -pitch $m6_pitch -offset 2.0
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [half_gap $m7_pitch $m7_width] \
  -pitch $m7_pitch -offset 1.0 -extend_to_boundary -snap_to_grid
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing [half_gap $m8_pitch $m8_width] \
  -pitch $m8_pitch -offset $m8_offset -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [half_gap $m9_pitch $m9_width] \
  -pitch $m9_pitch -offset $m9_offset -extend_to_boundary

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Default V6 and V8 arrays break the cut spacing of the DRC deck.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Over the partitions M7 carries only the few top wires that cross them, so
# its straps stand twice as dense there and join the M6 supply pins wherever
# they cross them.
set part_m7_pitch 3.20

# The drop estimate draws a partition's current at the middle of each M6
# supply pin. A VDD and VSS pair of M7 straps, at the minimum spacing,
# straddles that line, so that neither net reaches its pins through a longer
# run of M6 than the other. The offset is to the first VDD strap's center.
set part_m7_gap    0.072
set port_master    [[ord::get_db] findMaster $partition_cell]
set supply_pin     [lindex [[lindex [[$port_master findMTerm VDD] getMPins] 0] getGeometry] 0]
set pin_middle     [expr {([$supply_pin xMin] + [$supply_pin xMax]) / 2000.0}]
set part_m7_offset [expr {fmod($pin_middle - ($m7_width + $part_m7_gap) / 2, $part_m7_pitch)}]
puts [format "GRID partition M7 pairs at %.3f um, centered on %.3f um" $part_m7_offset $pin_middle]

define_pdn_grid -name partitions -macro -cells $partition_cell -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0} -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid partitions -layer M7 -width $m7_width -spacing $part_m7_gap \
  -pitch $part_m7_pitch -offset $part_m7_offset -snap_to_grid
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

# M5 straps stay out of the channels at the north and south die edges, where
# the link wires run on M5, so a blockage holds them off while the grid is made.
set block [ord::get_db_block]
set rows_lo [$die yMax]
set rows_hi 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_cell} continue
  set rows_lo [expr {min($rows_lo, [[$inst getBBox] yMin])}]
  set rows_hi [expr {max($rows_hi, [[$inst getBBox] yMax])}]
}
set m5 [[ord::get_db_tech] findLayer M5]
set edge_blocks [list \
  [odb::dbObstruction_create $block $m5 0 0 [$die xMax] $rows_lo] \
  [odb::dbObstruction_create $block $m5 0 $rows_hi [$die xMax] [$die yMax]]]

pdngen

foreach obstruction $edge_blocks {
  odb::dbObstruction_destroy $obstruction
}
