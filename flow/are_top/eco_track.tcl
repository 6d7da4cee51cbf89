# ============================================================================
# eco_track.tcl  Change tracking and placement for the top's ECO rounds
# ============================================================================

# Each instance's place and cell, and each net's pins, before a round
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set ::eco_before [dict create]
  foreach inst [$block getInsts] {
    dict set ::eco_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  set ::eco_net_before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set ::eco_net_before [$net getName] [eco_net_pins $net]
    }
  }
}

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

proc eco_inst_changed {inst} {
  set name [$inst getName]
  set state [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  expr {![dict exists $::eco_before $name] || [dict get $::eco_before $name] ne $state}
}

# Only new and resized cells move; fill is taken out first and put back by
# the caller.
proc eco_place_changed {} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_before $name]
        && [lindex [dict get $::eco_before $name] 3] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Every net whose pins changed, or one of whose cells moved or changed,
# loses its wires, and is routed again by the route stage.
proc eco_unroute_changed {} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $::eco_net_before $name] || [dict get $::eco_net_before $name] ne [eco_net_pins $net]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        if {[eco_inst_changed [$iterm getInst]]} {
          set changed 1
          break
        }
      }
    }
    if {$changed} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# The routed ports' nets run from the die edge straight to a partition, with
# no row between, so no repair may buffer them.
proc eco_keep_link_nets {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match link_* [$bterm getName]]} {
      set_dont_touch [get_nets [[$bterm getNet] getName]]
    }
  }
}
