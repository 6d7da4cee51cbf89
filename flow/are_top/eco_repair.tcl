# ============================================================================
# eco_repair.tcl  Repairs shared by the top's third repair round
# ============================================================================

# The second round (eco2.tcl) holds the first form of the clock leaf, slew
# and neighbour steps inline; its database stays as it was built. The third
# round (eco3.tcl) calls them from here.

# ----------------------------------------------------------------------------
# Clock pin slew
# ----------------------------------------------------------------------------

# A register far from its branch's other loads, on a branch net that was
# routed again, sees the branch's long wire. It gets a leaf buffer beside it.
# The partitions' clock pins are the top tree's own leaves and stay.
proc eco_clock_leaves {target prefix} {
  global partition_cell dbu
  set count 0
  foreach pin [all_registers -clock_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $target} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || [[[$iterm getInst] getMaster] getName] eq $partition_cell} {
      continue
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lassign [$iterm getAvgXY] ok x y
    eco_insert BUFx4_ASAP7_75t_L [list $name] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] ${prefix}_[incr count]
    puts [format "%s: clock leaf %d for %s at %.1f ps" $prefix $count $name $slew]
  }
  return $count
}

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

proc eco_slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[string match "*VIOLATED*" $line]} {
      lappend pins [lindex $line 0]
    }
  }
  return $pins
}

proc eco_driver_iterm {pin_name} {
  set pins [get_pins -quiet $pin_name]
  if {![llength $pins]} {
    set pins [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
  }
  if {[llength $pins] != 1} {
    puts "eco_repair: no single pin $pin_name"
    return NULL
  }
  set iterm [sta::sta_to_db_pin $pins]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return NULL
  }
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return NULL
}

# A net whose loads spread over more than 40 um gets a repeater for each
# quarter of its loads around their centre; a shorter one gets one repeater
# halfway to its far loads.
proc eco_slew_repeaters {prefix} {
  global dbu
  set repeaters 0
  set drivers {}
  foreach pin_name [eco_slew_violators] {
    set driver [eco_driver_iterm $pin_name]
    if {$driver ne "NULL" && [lsearch -exact $drivers $driver] < 0} {
      lappend drivers $driver
    }
  }
  foreach driver $drivers {
    set net [$driver getNet]
    set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    lassign [$driver getAvgXY] ok driver_x driver_y
    set driver_x [expr {$driver_x / double($dbu)}]
    set driver_y [expr {$driver_y / double($dbu)}]
    set loads {}
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      lassign [$load getAvgXY] ok x y
      lappend loads [list "[[$load getInst] getName]/[[$load getMTerm] getName]" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    if {[llength $loads] == 0} {
      continue
    }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set spread [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set center_x [expr {[tcl::mathop::+ 0.0 {*}$xs] / [llength $xs]}]
    set center_y [expr {[tcl::mathop::+ 0.0 {*}$ys] / [llength $ys]}]
    set groups [dict create]
    if {$spread > 40.0 && [llength $loads] >= 4} {
      foreach load $loads {
        set quarter [expr {([lindex $load 1] >= $center_x) + 2 * ([lindex $load 2] >= $center_y)}]
        dict lappend groups $quarter $load
      }
    } else {
      set far 0.0
      foreach load $loads {
        set far [expr {max($far, hypot([lindex $load 1] - $driver_x, [lindex $load 2] - $driver_y))}]
      }
      if {$far < 10.0} {
        continue
      }
      foreach load $loads {
        if {hypot([lindex $load 1] - $driver_x, [lindex $load 2] - $driver_y) >= $far / 2} {
          dict lappend groups far $load
        }
      }
    }
    dict for {group members} $groups {
      set names [lmap load $members { lindex $load 0 }]
      set x [expr {[tcl::mathop::+ 0.0 {*}[lmap load $members { lindex $load 1 }]] / [llength $members]}]
      set y [expr {[tcl::mathop::+ 0.0 {*}[lmap load $members { lindex $load 2 }]] / [llength $members]}]
      if {$group eq "far"} {
        set x [expr {($x + $driver_x) / 2}]
        set y [expr {($y + $driver_y) / 2}]
      }
      eco_insert BUFx6f_ASAP7_75t_L $names $x $y ${prefix}_[incr repeaters]
      puts [format "%s: repeater %d at %.1f, %.1f um takes %d loads of %s (%.0f um spread)" \
        $prefix $repeaters $x $y [llength $names] $driver_name $spread]
    }
  }
  return $repeaters
}

# ----------------------------------------------------------------------------
# Link input delay
# ----------------------------------------------------------------------------

# get_property gives slack in the session's unit (ps), which sta::time_sta_ui
# would scale once more: the first SS session of the third round read the
# stream gate's enable at -41,792,236,166,993.5 ps.

# Each link input passes one delay cell in the outer channel
# (port_buffers.tcl), LVT, sized for the worst pin. An input whose hold
# slack at FF, at the partition's pin, stays under the margin takes the
# same cell in RVT, which has the same footprint and pins, so that its
# wires stay. Its setup slack at SS, read from the file that the SS
# session wrote (a cell name and a slack in ps a line), must carry the
# slower cell; a cell that the file leaves out stays.
proc eco_link_input_delay {hold_margin setup_floor setup_file} {
  set setup_at [dict create]
  set handle [open $setup_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^(\S+) (-?[0-9.e+]+)$} $line -> name slack]} {
      error "eco_link_input_delay: cannot read '$line' in $setup_file"
    }
    dict set setup_at $name $slack
  }
  close $handle
  set block [ord::get_db_block]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match link_*_buffer [$inst getName]] || $master ne "HB4xp67_ASAP7_75t_L"} {
      continue
    }
    if {![dict exists $setup_at [$inst getName]]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    set hold_slack 1e9
    foreach iterm [$out getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slack [get_property $pin slack_min]
      if {$slack ne "INF" && $slack ne ""} {
        set hold_slack [expr {min($hold_slack, $slack)}]
      }
    }
    if {$hold_slack >= $hold_margin || [dict get $setup_at [$inst getName]] < $setup_floor} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
    incr swapped
  }
  return $swapped
}

# ----------------------------------------------------------------------------
# Wires to route again
# ----------------------------------------------------------------------------

# The router can stop at an untouched pin beside a changed cell that finds
# no access point under its old wires (DRT-1231). The signal nets of every
# cell within a micron of a changed one, on its row or the rows beside it,
# are routed again too. Clock nets keep their wires unless they changed.
proc eco_unroute_neighbours {} {
  global dbu
  set block [ord::get_db_block]
  set near   [expr {round(1.0 * $dbu)}]
  set row_h  [expr {round(0.27 * $dbu)}]
  set bin_w  [expr {round(10.0 * $dbu)}]
  set changed_bins [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]] || ![eco_inst_changed $inst]} {
      continue
    }
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $row_h}]
    for {set bin [expr {([$box xMin] - $near) / $bin_w}]} {$bin <= ([$box xMax] + $near) / $bin_w} {incr bin} {
      dict lappend changed_bins $row,$bin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $row_h}]
    set hit 0
    foreach near_row [list [expr {$row - 1}] $row [expr {$row + 1}]] {
      for {set bin [expr {[$box xMin] / $bin_w}]} {$bin <= [$box xMax] / $bin_w && !$hit} {incr bin} {
        if {![dict exists $changed_bins $near_row,$bin]} {
          continue
        }
        foreach changed [dict get $changed_bins $near_row,$bin] {
          lassign $changed x0 y0 x1 y1
          if {[$box xMax] > $x0 - $near && [$box xMin] < $x1 + $near
              && [$box yMax] > $y0 - $row_h && [$box yMin] < $y1 + $row_h} {
            set hit 1
            break
          }
        }
      }
    }
    if {!$hit} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
  }
  return $count
}

# The scan enable nets reach about 14,700 flops across the spine. The
# router rips a kept net up where a marker touches it, and three routes of
# the second round stopped at a scan enable pin with no access point
# (DRT-1231) in iterations 0, 2 and 10. Every scan enable net is routed
# again from its guides.
proc eco_unroute_scan_enable {} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm SE]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    dict set nets [$iterm getNet] 1
  }
  set count 0
  foreach net [dict keys $nets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# ----------------------------------------------------------------------------
# Clock gate enables
# ----------------------------------------------------------------------------

# The registers behind a gated clock net, through its tree's buffers
proc eco_gated_registers {net} {
  set registers {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $inst
      } elseif {[$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $registers
}

# A clock gate sits ahead of its registers' leaf buffers, so its clock pin
# sees the clock earlier than the registers do, and its enable has that
# much less of the cycle. Where the enable misses setup, a delay cell goes
# ahead of the gate's clock pin, one at a time while the enable's setup
# slack stays negative, and at most four are added. The cell makes the
# gated registers later too: their data inputs gain setup and lose hold,
# and the paths that they launch lose setup. So the floors hold the gate's
# own hold, the hold of the registers' inputs and the setup of the paths
# through their outputs; the third round's first session read the inputs'
# setup instead (6.0 ps, which a later clock only raises) and added none.
proc eco_gate_clock_delay {cell setup_floor hold_floor prefix} {
  global dbu
  set block [ord::get_db_block]
  set added 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gate [$inst getName]
    set enable [get_pins $gate/ENA]
    set clock_pin "$gate/CLK"
    set gated [[$inst findITerm GCLK] getNet]
    for {set step 0} {$step < 4} {incr step} {
      set slack [get_property $enable slack_max]
      if {$slack eq "INF" || $slack eq "" || $slack >= 0.0} {
        break
      }
      set worst_setup 1e9
      set worst_hold [get_property $enable slack_min]
      if {$worst_hold eq "INF" || $worst_hold eq ""} {
        set worst_hold 1e9
      }
      foreach register [eco_gated_registers $gated] {
        foreach iterm [$register getITerms] {
          set name [[$iterm getMTerm] getName]
          if {$name eq "CLK" || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
            continue
          }
          set pin [get_pins "[$register getName]/$name"]
          if {[$iterm isOutputSignal]} {
            set setup [get_property $pin slack_max]
            if {$setup ne "INF" && $setup ne ""} {
              set worst_setup [expr {min($worst_setup, $setup)}]
            }
          } elseif {[$iterm isInputSignal]} {
            set hold [get_property $pin slack_min]
            if {$hold ne "INF" && $hold ne ""} {
              set worst_hold [expr {min($worst_hold, $hold)}]
            }
          }
        }
      }
      if {$worst_setup < $setup_floor || $worst_hold < $hold_floor} {
        puts [format "%s: %s stops at %d delay cells (launched setup %.1f ps, hold %.1f ps)" \
          $prefix $gate $step $worst_setup $worst_hold]
        break
      }
      lassign [[$inst findITerm CLK] getAvgXY] ok x y
      eco_insert $cell [list $clock_pin] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] ${prefix}_[incr added]
      puts [format "%s: delay cell %d ahead of %s, enable slack %.1f ps, launched setup %.1f ps, hold %.1f ps before it" \
        $prefix $added $clock_pin $slack $worst_setup $worst_hold]
    }
  }
  return $added
}

# ----------------------------------------------------------------------------
# Markers of the previous route
# ----------------------------------------------------------------------------

# The previous round's route keeps the wires of every net that it did not
# route, and ends with markers between those wires and new ones. Every
# signal or clock net that a marker of that route names is routed again;
# supply nets and obstructions stay.
proc eco_unroute_marker_nets {report} {
  set block [ord::get_db_block]
  set handle [open $report]
  set text [read $handle]
  close $handle
  set names [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^\s*srcs:} $line]} {
      continue
    }
    # the report writes names as the database holds them, escapes and all,
    # so the line is split on spaces and not read as a list
    foreach token [regexp -all -inline {\S+} $line] {
      if {[regexp {^net:(.+)$} $token -> name]} {
        dict set names $name 1
      }
    }
  }
  set count 0
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_unroute_marker_nets: no net $name in the database"
    }
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr count
  }
  return $count
}

# ----------------------------------------------------------------------------
# Parasitics during repair
# ----------------------------------------------------------------------------

# On a routed database repair_timing takes the router's wires as its
# parasitics source and estimates every net again, which drops the
# extracted wires that the session read: run 18's shift session read hold
# at -228.0 ps before its repair and -33.5 ps after it with no cell changed
# or added. While these procedures run a repair, the database reads as not
# routed, so the extracted wires stay on every net that the repair does not
# change, and a changed net reads as its pin loads alone.
proc eco_repair_on_extracted {args} {
  rename design_is_routed eco_saved_design_is_routed
  proc design_is_routed {args} {
    return 0
  }
  set failed [catch {uplevel 1 [list repair_timing {*}$args]} message options]
  rename design_is_routed {}
  rename eco_saved_design_is_routed design_is_routed
  if {$failed} {
    return -options $options $message
  }
}
