# ============================================================================
# mode.tcl  Written constraints, port states and netlists of a level
# ============================================================================

source $::env(FLOW_DIR)/common/kit.tcl
source $kit_dir/liberty_suppressions.tcl

set design $::env(HANDOFF_DESIGN)
set mode   $::env(HANDOFF_MODE)
set_thread_count $::env(THREADS)

foreach lib [kit_libs SS] {
  read_liberty $lib
}

# The partition holds the register files. The top sees them only through
# the partition's model.
if {[info exists ::env(HANDOFF_PORT_LIB)]} {
  read_liberty $::env(HANDOFF_PORT_LIB)
} else {
  read_liberty $kit_macro_lib
}
read_db $::env(HANDOFF_DB)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The mode's SDC takes its port budgets from at_mean_arrival, which the
# sign-off command installs. Written back after the second read, the budgets
# name their reference pins and the file stands alone.
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
write_sdc -no_timestamp $::env(HANDOFF_SDC_OUT)
puts "handoff: [file tail $::env(HANDOFF_SDC_OUT)] written"

# ----------------------------------------------------------------------------
# Port states
# ----------------------------------------------------------------------------

set clock_of [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of [get_full_name $source] [get_name $clock]
  }
}

set buses [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set bus $name
  set bit ""
  regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  if {$value eq "X"} {
    set value -
  }
  set clock -
  if {[dict exists $clock_of $name]} {
    set clock [dict get $clock_of $name]
  }
  dict lappend buses $bus [list $bit [get_property $port direction] $clock $value]
}

set handle [open $::env(HANDOFF_PORTS_OUT) w]
puts $handle "# $design, $mode mode: clock and case value of every port"
puts $handle [format "%-24s %-9s %6s  %-6s %s" port direction width clock constant]
foreach bus [lsort [dict keys $buses]] {
  set bits [dict get $buses $bus]
  set label $bus
  if {[lindex $bits 0 0] ne ""} {
    set indices [lsort -integer [lmap entry $bits {lindex $entry 0}]]
    set label "$bus\[[lindex $indices end]:[lindex $indices 0]\]"
  }
  set directions [lsort -unique [lmap entry $bits {lindex $entry 1}]]
  set clocks     [lsort -unique [lmap entry $bits {lindex $entry 2}]]
  set values     [lsort -unique [lmap entry $bits {lindex $entry 3}]]
  puts $handle [format "%-24s %-9s %6d  %-6s %s" $label [join $directions /] [llength $bits] \
    [join $clocks /] [join $values /]]
}
close $handle
puts "handoff: [file tail $::env(HANDOFF_PORTS_OUT)] written, [dict size $buses] ports"

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# The logical netlist leaves out fill, decap and tap cells. They have no
# Liberty view, so they are found among the LEF masters. The power-aware
# netlist keeps every cell of the layout.
if {[info exists ::env(HANDOFF_NETLIST)]} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells [lsort -unique $physical] $::env(HANDOFF_NETLIST)
  write_verilog -include_pwr_gnd $::env(HANDOFF_PG_NETLIST)
  puts "handoff: [file tail $::env(HANDOFF_NETLIST)] and [file tail $::env(HANDOFF_PG_NETLIST)] written"
}
