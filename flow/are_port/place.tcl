# ============================================================================
# place.tcl  Port partition placement, scan stitch and placed timing
# ============================================================================

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/are_port/setup.tcl

read_db $build_dir/2_floorplan.odb
read_sdc $sdc_file
load_parasitics
apply_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

set started [clock seconds]
proc elapsed {} {
  global started
  return "[expr {([clock seconds] - $started) / 60.0}] min"
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Synthesis buffers go, so that the resizer buffers from placed wires.
remove_buffers

global_placement -timing_driven -density $place_density
puts "place: global placement done after [elapsed]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Electrical repair and legalization
# ----------------------------------------------------------------------------

# The scan enable is held by case analysis, and the resizer leaves such a
# net alone. It is released for the repair, so that its 8,800 loads get a
# buffer tree.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
puts "place: repair_design and legalization done after [elapsed]"

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage 3_place_before_repair
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
puts "place: repair_timing and legalization done after [elapsed]"

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage 3_place
if {![check_setup -unconstrained_endpoints -verbose]} {
  error "place: the constraints leave endpoints unconstrained"
}
write_db $build_dir/3_place.odb
puts "placed: [llength [[ord::get_db_block] getInsts]] instances after [elapsed]"
