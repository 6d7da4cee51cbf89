# ============================================================================
# final.tcl  Port partition final database, netlist and parasitics
# ============================================================================

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/are_port/setup.tcl

read_db $build_dir/5_eco3.odb

# Fill went in before detailed routing. Every supply pin is joined once
# more for the cells of the last repair.
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def

# the netlist leaves out cells with no logic
set physical {}
foreach pattern {FILLER* DECAP* TAPCELL*} {
  foreach cell [get_lib_cells */$pattern] {
    lappend physical [get_name $cell]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $build_dir/6_final.v
source $::env(FLOW_DIR)/common/scan_trace.tcl

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/6_final.spef

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set counts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  regexp {^([A-Za-z]+)} $master kind
  dict incr counts $kind
}
set handle [open $report_dir/6_final.cells.txt w]
foreach kind [lsort [dict keys $counts]] {
  puts $handle [format "%-16s %8d" $kind [dict get $counts $kind]]
}
close $handle
report_design_area
puts "final: [llength [$block getInsts]] instances with fill"
