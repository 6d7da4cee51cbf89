# ============================================================================
# eco_extract.tcl  Extracted parasitics of a routed top database
# ============================================================================

# The extractor splits the wires that it reads, and a database written after
# it gave the router about 591,000 markers in the first tenth of its first
# iteration (run 18). This session writes the SPEF alone, never the database.
set flow_corners {SS}
source $::env(FLOW_DIR)/are_top/late_setup.tcl

read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: [file tail $::env(EXTRACT_SPEF)] written"
