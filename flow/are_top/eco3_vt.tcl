# ============================================================================
# eco3_vt.tcl  Cell flavour swaps on the third round's routed top
# ============================================================================

# A swap between flavours keeps a cell's footprint, pins and wires, so it
# needs no route. The one left on the functional setup path that the round
# could not mend is the stream output's clock gate: m_axis_tready reaches
# its enable through logic 140 um away, after the port's 560 ps budget,
# and the gate sees the clock about 285 ps ahead of its registers. The
# gate is the kit's RVT ICG (the clock gate wrapper asks for it); its LVT
# twin is faster from clock to gated clock and has a shorter setup at the
# enable. Each gate whose enable misses setup at SS takes the LVT twin if
# that raises its slack. Its registers then see the clock earlier, and
# their data inputs must keep 10 ps of setup at SS and 5 ps of hold at SS
# and FF (the session loads FF as well, ECO_SECOND_CORNER); the paths that
# they launch gain.

source $::env(FLOW_DIR)/are_top/eco_corner.tcl
source $::env(FLOW_DIR)/are_top/eco_track.tcl
source $::env(FLOW_DIR)/are_top/eco_repair.tcl

set spef $build_dir/5_eco3.spef
read_db $build_dir/5_eco3.odb
set ::block [ord::get_db_block]
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_file
load_parasitics
foreach corner $eco_corners {
  read_spef -corner $corner $spef
}
report_stage 5_eco3_vt_before

set db [ord::get_db]
set swapped 0
foreach inst [$::block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(ICGx[0-9p]+_ASAP7_75t)_R$} $master -> stem]} {
    continue
  }
  set enable [get_pins "[$inst getName]/ENA"]
  set before [get_property $enable slack_max]
  if {$before eq "INF" || $before eq "" || $before >= 0.0} {
    continue
  }
  set twin [$db findMaster ${stem}_L]
  if {$twin eq "NULL"} {
    error "eco3_vt: no LVT twin of $master"
  }
  $inst swapMaster $twin
  eco_reload_parasitics $spef
  set after [get_property [get_pins "[$inst getName]/ENA"] slack_max]
  set setup 1e9
  set hold 1e9
  foreach register [eco_gated_registers [[$inst findITerm GCLK] getNet]] {
    foreach iterm [$register getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins "[$register getName]/[[$iterm getMTerm] getName]"]
      set value [get_property $pin slack_max]
      if {$value ne "INF" && $value ne ""} {
        set setup [expr {min($setup, $value)}]
      }
      set value [get_property $pin slack_min]
      if {$value ne "INF" && $value ne ""} {
        set hold [expr {min($hold, $value)}]
      }
    }
  }
  if {$after <= $before || $setup < 10.0 || $hold < 5.0} {
    $inst swapMaster [$db findMaster $master]
    eco_reload_parasitics $spef
    puts [format "eco3_vt: %s stays %s (enable %.1f ps, %.1f ps as LVT, registers' setup %.1f ps, hold %.1f ps)" \
      [$inst getName] $master $before $after $setup $hold]
    continue
  }
  incr swapped
  puts [format "eco3_vt: %s to %s_L, enable %.1f ps before, %.1f ps after, registers' setup %.1f ps, hold %.1f ps" \
    [$inst getName] $stem $before $after $setup $hold]
}
report_stage 5_eco3_vt_after
puts "eco3_vt: $swapped clock gates swapped"
write_db $build_dir/5_eco3_vt.odb
