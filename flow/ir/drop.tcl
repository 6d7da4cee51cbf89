# ============================================================================
# drop.tcl  Static drop of one level at 1.25 times peak
# ============================================================================

# No Liberty is read, so that each instance draws exactly the power of the
# load file and nothing that the timer would derive.
source $::env(FLOW_DIR)/are_top/bumps.tcl

set level    $::env(IR_LEVEL)
set out_dir  $::env(IR_OUT)
set supply   0.63
set_thread_count $::env(THREADS)
read_db $::env(IR_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# The strap table is written here, so that the top's database is loaded once.
source [file dirname [info script]]/straps.tcl

# ----------------------------------------------------------------------------
# Resistances
# ----------------------------------------------------------------------------

# The kit gives M8 and M9 no resistance. Both take M7's 0.401 ohm a square
# through set_layer_rc, in kOhm per um of the 0.040 um minimum width, which
# the solver reads ahead of the layer's own value. Without the units below
# the figure is taken in ohms and M8 and M9 come out a thousand times too
# good. The rest are ohms a square and ohms a cut, the same at both levels.
set_cmd_units -time ns -capacitance pF -resistance kOhm -distance um
set_layer_rc -layer M8 -resistance 1.0025E-02 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 1.0025E-02 -capacitance 1.47030E-01
set sheet {
  M1 1.268  M2 0.832  M3 0.654  M4 0.487  M5 0.463  M6 0.380  M7 0.401  M8 0.401  M9 0.401
  V1 17.2   V2 17.2   V3 17.2   V4 11.8   V5 11.8   V6 8.2    V7 8.2    V8 6.3
}
dict for {layer ohms} $sheet {
  [$tech findLayer $layer] setResistance $ohms
}

# ----------------------------------------------------------------------------
# Load at 1.25 times peak
# ----------------------------------------------------------------------------

set watts [dict create]
set load_file [open $::env(IR_POWER)]
while {[gets $load_file line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} continue
  lassign [split $line \t] name power
  dict set watts $name $power
}
close $load_file

set scene [sta::cmd_scene]
set missing {}
set applied 0
set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $watts $name]} {
    lappend missing $name
    continue
  }
  set power [dict get $watts $name]
  psm::set_inst_power $inst $scene $power
  set total [expr {$total + $power}]
  incr applied
}
if {[llength $missing]} {
  error "[llength $missing] instances have no load, first [lrange $missing 0 4]"
}
if {$applied != [dict size $watts]} {
  error "[expr {[dict size $watts] - $applied}] rows of $::env(IR_POWER) name no instance"
}
puts [format "LOAD %d instances, %.3f mW" $applied [expr {1000 * $total}]]

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# The top is fed at the bumps. The solver feeds a net at its block pins, so
# the pins are replaced by one square a strap wide at each bump point. The
# partition is fed over its own M6 supply pins.
if {$level eq "are_top"} {
  set points [bump_points $block]
  set m9 [$tech findLayer M9]
  set half [expr {round(0.9 * $dbu)}]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set port [lindex [$net getBTerms] 0]
    if {$port eq ""} {
      set port [odb::dbBTerm_create $net $net_name]
    }
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $port]
    set count 0
    foreach point $points {
      lassign $point point_net x y
      if {$point_net ne $net_name} continue
      set x [expr {round($x * $dbu)}]
      set y [expr {round($y * $dbu)}]
      odb::dbBox_create $pin $m9 [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
      incr count
    }
    $pin setPlacementStatus FIRM
    puts "SOURCES $net_name $count bump points on M9"
  }
} else {
  foreach net_name {VDD VSS} {
    set count 0
    set layers {}
    foreach port [[$block findNet $net_name] getBTerms] {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
          incr count
        }
      }
    }
    puts "SOURCES $net_name $count pin shapes on [join [lsort -unique $layers] {, }]"
  }
}

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------

foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name \
    -voltage_file $out_dir/${level}_$net_name.voltage.csv -error_file $out_dir/${level}_$net_name.errors
}
