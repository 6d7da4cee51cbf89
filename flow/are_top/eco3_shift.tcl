# ============================================================================
# eco3_shift.tcl  Third repair round, shift mode at one corner
# ============================================================================

# Hold in mode shift on the second round's extracted wires, at SS
# (ECO_CORNER=SS, after the functional sessions) and then at FF. Run 18's
# sign-off read -155.1 ps at SS and -90.2 ps at FF at the first flops of
# scan chains 48 to 50, behind scan_in[48] to [50].

source $::env(FLOW_DIR)/are_top/eco_corner.tcl
source $::env(FLOW_DIR)/are_top/eco_track.tcl
source $::env(FLOW_DIR)/are_top/eco_insert.tcl
source $::env(FLOW_DIR)/are_top/eco_repair.tcl

set stage 5_eco3_shift_[string tolower $eco_corner]
eco_open $::env(ECO_IN) $::env(SHIFT_SDC) $build_dir/5_eco2.spef
report_stage ${stage}_before
eco_keep_link_nets

eco_repair_on_extracted -hold -hold_margin 12 -max_buffer_percent 2
report_stage ${stage}_repaired

eco_close $::env(ECO_OUT)
