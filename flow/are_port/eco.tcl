# ============================================================================
# eco.tcl  Timing repair round on a partition database
# ============================================================================

set flow_corners {SS FF}
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/are_port/setup.tcl

set eco_in  $::env(ECO_IN)
set eco_out $::env(ECO_OUT)

read_db $eco_in
read_sdc $sdc_file
load_parasitics
apply_dont_use
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_file

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Cells that the round does not touch keep their places.
set block [ord::get_db_block]
set unchanged {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend unchanged [$inst getName]
  }
}

estimate_parasitics -placement
report_stage eco_before
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10

proc set_status {names status} {
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus $status
    }
  }
}
set_status $unchanged LOCKED
detailed_placement
set_status $unchanged PLACED
check_placement -verbose

estimate_parasitics -placement
report_stage eco
write_db $eco_out
