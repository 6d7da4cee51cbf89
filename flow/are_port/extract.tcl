# ============================================================================
# extract.tcl  Extracted parasitics of a routed partition database
# ============================================================================

# A session of its own: extraction drops the router's patches from the
# session's database, so nothing is written back.
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/are_port/setup.tcl

read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: [file tail $::env(EXTRACT_SPEF)] written"
