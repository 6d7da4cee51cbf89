# ============================================================================
# eco3_func_ff.tcl  Third repair round, functional mode at FF
# ============================================================================

# The link inputs' delay cells by their hold slack at FF, with the setup
# slack that the SS session wrote, then hold repair at FF. The session
# loads SS as well (ECO_SECOND_CORNER=SS), so that the hold buffers keep
# setup at SS; the figures that it reports are the worse of the two
# corners.

source $::env(FLOW_DIR)/are_top/eco_corner.tcl
source $::env(FLOW_DIR)/are_top/eco_track.tcl
source $::env(FLOW_DIR)/are_top/eco_insert.tcl
source $::env(FLOW_DIR)/are_top/eco_repair.tcl

eco_open $build_dir/5_eco3_ss.odb $sdc_file $build_dir/5_eco2.spef
report_stage 5_eco3_ff_before

# Sign-off adds 8 ps of hold uncertainty at the partition's pin, and flat
# timing of run 18 read the link inputs 14.8 ps worse than the top with
# the partition's fast view, so an input keeps 20 ps of margin at FF. The
# slower cell adds about 10 ps at FF; an input needs 100 ps of setup slack
# at SS to take it.
set swapped [eco_link_input_delay 20.0 100.0 $report_dir/5_eco3_link_setup.txt]
puts "eco3_func_ff: $swapped link input delay cells in RVT after [elapsed]"
eco_keep_link_nets
eco_reload_parasitics $build_dir/5_eco2.spef
# A swapped cell keeps its place, pins and wires, and stays where it is.
eco_snapshot
report_stage 5_eco3_ff_swapped

eco_repair_on_extracted -hold -hold_margin 10 -max_buffer_percent 2
report_stage 5_eco3_ff_repaired

eco_close $build_dir/5_eco3_ff.odb
