# ============================================================================
# ir.tcl  Static drop estimate of the top grid, fed at the bumps
# ============================================================================

# No Liberty is read, so that each instance draws exactly the power that it
# is given below and nothing that the timer would derive.
source $::env(FLOW_DIR)/are_top/bumps.tcl

set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
read_db $::env(IR_ODB)
set_cmd_units -time ns -capacitance pF -resistance kOhm -distance um

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Resistances
# ----------------------------------------------------------------------------

# The kit gives M8 and M9 no resistance. Both take M7's 0.401 ohm a square,
# as sign-off does, which set_layer_rc states per um of the 0.040 um minimum
# width. The solver reads that value ahead of the layer's own. Other values
# are ohms a square and ohms a cut.
set_layer_rc -layer M8 -resistance 1.0025E-02 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 1.0025E-02 -capacitance 1.47030E-01
set sheet {
  M1 1.268  M2 0.832  M3 0.654  M4 0.487  M5 0.463  M6 0.380  M7 0.401  M8 0.401  M9 0.401
  V1 17.2   V2 17.2   V3 17.2   V4 11.8   V5 11.8   V6 8.2    V7 8.2    V8 6.3
}
dict for {layer ohms} $sheet {
  [$tech findLayer $layer] setResistance $ohms
}

# ----------------------------------------------------------------------------
# Load at the workload's power
# ----------------------------------------------------------------------------

# Each partition draws its own budget at its M6 pins, and the rest of the
# block's power is spread over the top's cells by area.
set supply      0.63
set block_mw    $::env(IR_BLOCK_MW)
set port_mw     $::env(IR_PORT_MW)
set ports       {}
set cells       {}
set cell_area   0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend ports $inst
  } elseif {[$master getType] eq "CORE"} {
    lappend cells $inst
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
set top_mw [expr {$block_mw - [llength $ports] * $port_mw}]
puts [format "LOAD %d partitions at %.1f mW, %d top cells sharing %.1f mW" \
  [llength $ports] $port_mw [llength $cells] $top_mw]

set scene [sta::cmd_scene]
foreach inst $ports {
  psm::set_inst_power $inst $scene [expr {$port_mw * 1e-3}]
}
foreach inst $cells {
  set master [$inst getMaster]
  psm::set_inst_power $inst $scene [expr {$top_mw * 1e-3 * [$master getWidth] * [$master getHeight] / $cell_area}]
}

# ----------------------------------------------------------------------------
# Sources at the bumps
# ----------------------------------------------------------------------------

# The solver feeds a net at its block pins, so the pins are replaced by one
# square a strap wide at each bump point.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set points [bump_points $block]
set m9 [$tech findLayer M9]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net $net_name]
  }
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $port]
  set half [expr {round(0.9 * 1000)}]
  foreach point $points {
    lassign $point point_net x y
    if {$point_net ne $net_name} continue
    set x [expr {round($x * 1000)}]
    set y [expr {round($y * 1000)}]
    odb::dbBox_create $pin $m9 [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  }
  $pin setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------

foreach net_name $::env(IR_NETS) {
  analyze_power_grid -net $net_name -voltage_file $build_dir/ir_$net_name.csv \
    -error_file $build_dir/ir_$net_name.err -enable_em -em_outfile $build_dir/ir_$net_name.em.csv
}
