# ============================================================================
# final.tcl  Top final database, netlist, chains and parasitics
# ============================================================================

set flow_corners {SS}
source $::env(FLOW_DIR)/are_top/late_setup.tcl

read_db $build_dir/$::env(FINAL_SOURCE).odb

# A net may not share its name with an instance of the same module, which
# Verilog forbids and Verilator refuses. Databases placed before the reset
# feeds' nets got a suffix of their own have such pairs; they are renamed.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "final: $renamed nets renamed apart from instances"

# Fill went in before detailed routing. Every supply pin is joined once
# more for the cells of the last repair.
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# The database and DEF are written ahead of extraction, which drops the
# router's patches from the session.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def

# The netlist leaves out cells with no logic. They have no Liberty view,
# so they are found among the LEF masters.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells [lsort -unique $physical] $build_dir/6_final.v
set logic_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]} {
    incr logic_count
  }
}
puts "final: $logic_count placed cells without fill, decaps, taps and partitions"
source $::env(FLOW_DIR)/common/scan_trace.tcl

# No chain may end on a synchronizer's first stage, which stays unscanned.
set handle [open $scan_chain_file]
set chain_text [read $handle]
close $handle
if {[regexp -line {^  .*(^|\.)meta(\$.*)?$} $chain_text line]} {
  error "final: a synchronizer's first stage is in a chain: $line"
}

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
  regexp {^([A-Za-z]+)} [[$inst getMaster] getName] kind
  dict incr counts $kind
}
set handle [open $report_dir/6_final.cells.txt w]
foreach kind [lsort [dict keys $counts]] {
  puts $handle [format "%-16s %8d" $kind [dict get $counts $kind]]
}
close $handle
report_design_area
puts "final: [llength [$block getInsts]] instances with fill"
