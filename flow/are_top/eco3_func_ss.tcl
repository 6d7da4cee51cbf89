# ============================================================================
# eco3_func_ss.tcl  Third repair round, functional mode at SS
# ============================================================================

# The first session of the round, on the second round's routed database and
# its extracted wires: clock leaf buffers and slew repeaters where the
# second route left long wires, delay cells ahead of clock gates whose
# enable misses setup, then setup and hold repair. It writes the link
# inputs' setup slack for the FF session, which cannot see SS.

source $::env(FLOW_DIR)/are_top/eco_corner.tcl
source $::env(FLOW_DIR)/are_top/eco_track.tcl
source $::env(FLOW_DIR)/are_top/eco_insert.tcl
source $::env(FLOW_DIR)/are_top/eco_repair.tcl

set block_db $build_dir/5_eco2.odb
eco_open $block_db $sdc_file $build_dir/5_eco2.spef
# The round's last session (eco3.tcl) finds every change of the round
# against this record of the second round's database.
eco_snapshot_save $build_dir/5_eco3.snapshot
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
report_stage 5_eco3_ss_before
eco_keep_link_nets

# ----------------------------------------------------------------------------
# Clock pins and slew
# ----------------------------------------------------------------------------

# Sign-off's clock pin limit is 60 ps at TT; a pin over 70 ps at SS gets a
# leaf buffer beside it.
set leaves [eco_clock_leaves 70.0 eco3_clock_leaf]
puts "eco3_func_ss: $leaves clock leaf buffers after [elapsed]"
set repeaters [eco_slew_repeaters eco3_slew]
puts "eco3_func_ss: $repeaters repeaters for slew after [elapsed]"
report_stage 5_eco3_ss_slew

# ----------------------------------------------------------------------------
# Clock gate enables
# ----------------------------------------------------------------------------

# The stream output's gate takes m_axis_tready into its enable, timed from
# the port registers' mean clock arrival, while its own clock pin sees the
# clock ahead of them (run 17: -40.3 ps at its enable). Delay cells ahead
# of a gate's clock pin give its enable, and its registers' data, the
# time back. A BUFx4 adds about 25 ps at SS, so a cell goes in only while
# the paths that the gated registers launch keep 45 ps of setup slack (20
# after it) and their inputs 15 ps of hold at SS; hold at FF is repaired
# in the FF session.
set gate_delays [eco_gate_clock_delay BUFx4_ASAP7_75t_L 45.0 15.0 eco3_gate_delay]
puts "eco3_func_ss: $gate_delays delay cells ahead of clock gates after [elapsed]"

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------

# Run 18 lost 31 ps of setup from its repair session to sign-off; 15 ps of
# margin covers the route's part of that now that changed nets are
# estimated.
eco_repair_on_extracted -setup -setup_margin 15 -repair_tns 100 -skip_buffer_removal
eco_repair_on_extracted -hold -hold_margin 10 -max_buffer_percent 2
report_stage 5_eco3_ss_repaired

# ----------------------------------------------------------------------------
# Link inputs' setup slack at SS, for the FF session
# ----------------------------------------------------------------------------

set handle [open $report_dir/5_eco3_link_setup.txt w]
puts $handle "# link input delay cell, worst setup slack (ps) at SS of the pins it drives (eco3_func_ss.tcl)"
set written 0
foreach inst [$block getInsts] {
  if {![string match link_*_buffer [$inst getName]]} {
    continue
  }
  set out [[$inst findITerm Y] getNet]
  set setup_slack 1e9
  foreach iterm [$out getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack ne ""} {
      set setup_slack [expr {min($setup_slack, $slack)}]
    }
  }
  puts $handle [format "%s %.1f" [$inst getName] $setup_slack]
  incr written
}
close $handle
if {$written == 0} {
  error "eco3_func_ss: no link input delay cell found"
}
puts "eco3_func_ss: setup slack of $written link input cells written after [elapsed]"

eco_close $build_dir/5_eco3_ss.odb
