# ============================================================================
# are_top_synth.tcl  Top synthesis around the hardened partitions
# ============================================================================

# The partition enters as its Liberty view, so read_slang takes every
# are_port instance as a black box and its RTL is not elaborated here.
yosys read_liberty -lib $::env(PORT_LIB)

source $::env(FLOW_DIR)/synth.tcl
