# ============================================================================
# ir.tcl  Port partition static drop estimate
# ============================================================================

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/are_port/setup.tcl

set ir_db [expr {[info exists ::env(IR_DB)] ? $::env(IR_DB) : "$build_dir/3_place.odb"}]
read_db $ir_db
read_sdc $sdc_file
load_parasitics
if {[string match *4_cts* $ir_db]} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Workload power
# ----------------------------------------------------------------------------

# The workload puts about 18 mW in the logic and 3.0 mW in each macro at
# SS. One data activity on every net is chosen by interpolation so that
# the logic draws that figure. Tie nets and the scan enable are static, and
# the macros get their power by hand since they have no power view.
set logic_target 0.018
set macro_power  0.003

set static_pins [get_pins -of_objects [get_cells -filter "ref_name =~ TIE*"] -filter "direction == output"]
set macros      [get_cells -filter "ref_name == $macro_cell"]

proc logic_power {activity} {
  global static_pins macros
  set_power_activity -input -activity $activity
  set_power_activity -global -activity $activity
  set_power_activity -input_ports [get_ports {scan_en test_mode}] -activity 0
  set_power_activity -pins $static_pins -activity 0
  set scene [sta::cmd_scene]
  set power [lindex [sta::design_power $scene] 3]
  foreach macro $macros {
    set power [expr {$power - [lindex [sta::instance_power $macro $scene] 3]}]
  }
  return $power
}

set low_power  [logic_power 0.05]
set high_power [logic_power 0.25]
set activity [expr {0.05 + 0.2 * ($logic_target - $low_power) / ($high_power - $low_power)}]
set activity [expr {min(max($activity, 0.02), 1.0)}]
set power [logic_power $activity]
puts [format "ir: data activity %.3f, logic %.2f mW, macros %.1f mW" \
  $activity [expr {1000 * $power}] [expr {1000 * $macro_power * [llength $macros]}]]

foreach macro $macros {
  set_pdnsim_inst_power -inst [get_full_name $macro] -power $macro_power
}

# ----------------------------------------------------------------------------
# Drop, fed over the M6 supply pins
# ----------------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type FULL \
    -voltage_file $report_dir/ir_$net.csv -error_file $report_dir/ir_$net.errors
}
