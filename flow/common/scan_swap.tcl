# ============================================================================
# scan_swap.tcl  Replace functional flops with scan flops
# ============================================================================

# SDFHx1 has QN only, like DFFHQNx1, so D, CLK and QN move across unchanged
# and the flop keeps its function. SI stays open until the chains are
# stitched after global placement.

set block       [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $kit_scan_flop]
set scan_enable [[$block findBTerm scan_en] getNet]

# The first stage of a synchronizer (the register meta of are_sync) stays
# out of the chains, as does whatever a level's scan_keep pattern names.
set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match DFFHQN* [$master getName]]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {(^|\.)meta(\$|$)} $name] || ([info exists scan_keep] && [regexp $scan_keep $name])} {
    lappend kept $name
    continue
  }

  set d_net     [[$inst findITerm D] getNet]
  set clock_net [[$inst findITerm CLK] getNet]
  set q_net     [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} [list D $d_net CLK $clock_net QN $q_net SE $scan_enable] {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  incr swapped
}

puts "scan swap: $swapped flops replaced by $kit_scan_flop, [llength $kept] synchronizer first stages kept"
foreach name $kept {
  puts "  kept $name"
}
