# ============================================================================
# eco4.tcl  Fourth repair round: the last violations on the routed top
# ============================================================================

# The third round's sessions repaired on estimates and routed every net
# again from no wires (run 21). Sign-off then read, on that route's own
# wires: slew over 320 ps on 209 pins at SS (flops' QN pins and buffer
# trees on long wires), setup -78.5 ps at SS on 29 paths from the stream
# output's read select (u_local_port.output_read[0] through an INVx1 and
# the tree_2512 buffer into m_axis_tdata), hold -5.9 ps at FF on 8
# entry_flit endpoints, and 187 cells over 30 um from a tap. This session
# mends them on the routed database and the third round's extracted wires
# (5_eco3.spef), in functional mode with SS and FF loaded (ECO_CORNER=SS,
# ECO_SECOND_CORNER=FF), so that every repair sees both corners:
#   - repair_design for slew and capacitance;
#   - repair_timing for setup at SS;
#   - hold across the partitions' edge, which the partition's view reads
#     too well: a second delay cell behind the channel buffer of each link
#     input short of 15 ps, and 15 ps of hold uncertainty at the spine
#     registers that take the partitions' outputs;
#   - repair_timing for hold with its margin;
#   - a tap beside each cell that is too far from one (taps.tcl);
# and then places the new and resized cells with every other cell held.
# The next stages route every net again, globally (eco4_grt.tcl) and in
# detail (route_all.tcl), as the third round's did: run 22's route of the
# changed nets alone, with every other wire kept, stalled at 1,287
# markers in its ninth iteration (runs/15_top_eco4.rst).
#
# Shift mode is not repaired here: its only misses on run 21 were the
# same 8 entry_flit endpoints at FF, which the functional hold repair
# covers, and the stage's routed timing and sign-off read both modes.

source $::env(FLOW_DIR)/are_top/eco_corner.tcl
source $::env(FLOW_DIR)/are_top/eco_track.tcl
source $::env(FLOW_DIR)/are_top/eco_insert.tcl
source $::env(FLOW_DIR)/are_top/eco_repair.tcl
source $::env(FLOW_DIR)/are_top/taps.tcl

set spef $build_dir/5_eco3.spef
eco_open $build_dir/5_eco3_vt.odb $sdc_file $spef
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
report_stage 5_eco4_before
eco_keep_link_nets

# Counts ahead of the repairs, for the record
set slew_pins [llength [eco_slew_violators]]
puts "eco4: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints violated"
puts "eco4: $slew_pins pins over their slew limit"

# ----------------------------------------------------------------------------
# Slew, setup, hold
# ----------------------------------------------------------------------------

# Sign-off's slew limit is 320 ps. The pins over it sit on routed wires
# that the sessions had estimated shorter; a 10% margin keeps the repaired
# nets under the limit once they are routed again.
repair_design -slew_margin 10 -cap_margin 10
report_stage 5_eco4_design
puts "eco4: slew and capacitance repaired after [elapsed]"

# The third round lost 37 ps of setup from its global route to the route
# of every net; here only the changed nets are routed again, and 10 ps of
# margin covers them.
eco_repair_on_extracted -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal
report_stage 5_eco4_setup
puts "eco4: setup repaired after [elapsed]"

# ----------------------------------------------------------------------------
# Hold across the partitions' edge
# ----------------------------------------------------------------------------

# The partition's timing view is written by write_timing_model, which
# leaves set_timing_derate out: the view of the partition's FF corner is
# byte for byte the same with and without the specification's 5% early
# and late derates. Its hold constraints at the input pins are therefore
# those of an underated clock inside the partition. Flat timing of run 21
# read link_xp_rx_flit[44] to u_port_xp/u_link_rx.s0_flit[44] at -8.4 ps
# at FF, with the partition's own clock path from its pin to the register
# at about 231 ps late-derated, where the view's 137.9 ps hold constraint
# holds about 220 ps underated; the top's sign-off read the same input at
# +3.0 ps. This session reads the link inputs 6.6 ps worse than sign-off
# (-3.6 ps on link_xp_rx_flit[52]), and flat timing about 12 ps worse
# than sign-off, so a link input keeps 15 ps of hold here. The link nets
# are kept from repair (eco_keep_link_nets), so an input under that
# margin takes a second delay cell behind its channel buffer (about
# 32 ps at FF, 85 ps at SS), where its setup slack at SS is 110 ps or
# more; the others are listed.
proc eco4_link_hold {margin setup_floor cell prefix} {
  set block [ord::get_db_block]
  set added 0
  set short {}
  foreach inst [$block getInsts] {
    if {![string match link_*_buffer [$inst getName]] || ![string match HB4xp67_* [[$inst getMaster] getName]]} {
      continue
    }
    set inner [[$inst findITerm Y] getNet]
    set loads {}
    set hold 1e9
    set setup 1e9
    foreach iterm [$inner getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      lappend loads $name
      set pin [get_pins $name]
      set value [get_property $pin slack_min]
      if {$value ne "INF" && $value ne ""} {
        set hold [expr {min($hold, $value)}]
      }
      set value [get_property $pin slack_max]
      if {$value ne "INF" && $value ne ""} {
        set setup [expr {min($setup, $value)}]
      }
    }
    if {$hold >= $margin} {
      continue
    }
    if {$setup < $setup_floor} {
      lappend short [format "%s (hold %.1f ps, setup %.1f ps)" [$inst getName] $hold $setup]
      continue
    }
    unset_dont_touch [get_nets [$inner getName]]
    lassign [[$inst findITerm Y] getAvgXY] ok x y
    set dbu [$block getDbUnitsPerMicron]
    set buffer [eco_insert $cell $loads [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] ${prefix}_[incr added]]
    set_dont_touch [get_nets [$inner getName]]
    set_dont_touch [get_nets [[[$buffer findITerm Y] getNet] getName]]
    puts [format "eco4: link delay cell %d behind %s (hold %.1f ps, setup %.1f ps)" $added [$inst getName] $hold $setup]
  }
  foreach entry $short {
    puts "eco4: link input left short of setup for a delay cell: $entry"
  }
  return $added
}
set link_cells [eco4_link_hold 15.0 110.0 HB4xp67_ASAP7_75t_L eco4_link_delay]
puts "eco4: $link_cells link delay cells after [elapsed]"

# The spine registers that take the partitions' outputs read the same
# flat gap (run 21: u_port_zn/xbar_out_flit[17] to spine_flit[17], -6.9 ps
# at SS flat). In this session their clock pins take 15 ps of hold
# uncertainty in place of the SDC's 8, so that with the repair's margin
# they keep at least 17 ps of hold as the top reads them.
set spine_clock_pins {}
foreach inst [$block getInsts] {
  if {[regexp {^u_xbar\.g_source\\?\[[0-9]+\\?\]\.u_source\.spine_} [$inst getName]]
      && [$inst findITerm CLK] ne "NULL"} {
    lappend spine_clock_pins [get_pins "[$inst getName]/CLK"]
  }
}
if {![llength $spine_clock_pins]} {
  error "eco4: no spine register clock pin found"
}
set_clock_uncertainty -hold 15 $spine_clock_pins
puts "eco4: [llength $spine_clock_pins] spine register clock pins at 15 ps of hold uncertainty"
report_stage 5_eco4_edge

# Hold at FF with the third round's margin; the buffers keep setup at SS.
eco_repair_on_extracted -hold -hold_margin 10 -max_buffer_percent 1
report_stage 5_eco4_repaired
puts "eco4: hold repaired after [elapsed]"

# ----------------------------------------------------------------------------
# Taps and placement
# ----------------------------------------------------------------------------

# New cells are placed first, with every other cell held; the taps then
# go on free sites between placed cells. The floorplan's taps leave no
# cell over 25.7 um from a tap of its row by this measure (run 21's
# database before the spread); 28 um keeps 2 um inside sign-off's 30.
remove_fillers
eco_place_changed
set far [taps_far_cells 28.0]
puts "eco4: [llength $far] cells over 28 um from a tap of their row before, worst [lindex $far 0]"
set taps [taps_add 28.0 $kit_tap eco4_tap]
puts "eco4: $taps taps added"
set far [taps_far_cells 28.0]
if {[llength $far]} {
  error "eco4: [llength $far] cells still over 28 um from a tap, [lindex $far 0] first"
}
# The placer keeps the rows as its last run read them: a first version of
# this stage put fill in the same session, and the fill went over the new
# taps (DPL-0033). A run with every cell held reads the taps in before the
# placement check.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco4: placed after [elapsed]"

write_db $build_dir/5_eco4_edit.odb
puts "eco4: written after [elapsed]"
