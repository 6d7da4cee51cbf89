# ============================================================================
# scan_stitch.tcl  Stitch scan chains by placement
# ============================================================================

set block      [ord::get_db_block]
set core       [$block getCoreArea]
set band       [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $kit_scan_flop} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y [$inst getName]]
  }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chain_count} {
  error "scan stitch: only $flop_count scan flops for $scan_chain_count chains"
}

# serpentine through bands of four rows, direction alternating
proc serpentine {flops upward} {
  global band core
  set by_band [dict create]
  foreach flop $flops {
    set index [expr {([lindex $flop 1] - [$core yMin]) / $band}]
    dict lappend by_band $index $flop
  }
  set bands [lsort -integer [dict keys $by_band]]
  if {!$upward} {
    set bands [lreverse $bands]
  }
  set order {}
  set eastward 1
  foreach index $bands {
    set members [lsort -integer -index 0 [dict get $by_band $index]]
    if {!$eastward} {
      set members [lreverse $members]
    }
    foreach flop $members {
      lappend order [lindex $flop 2]
    }
    set eastward [expr {!$eastward}]
  }
  return $order
}

# Eight stripes of equal flop count from west to east. Each chain climbs
# the west half of its stripe from its scan_in pin on the inner edge and
# comes down the east half to its scan_out pin.
set flops [lsort -integer -index 0 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chain_count}]
  set last  [expr {($chain + 1) * $flop_count / $scan_chain_count - 1}]
  set stripe [lrange $flops $first $last]
  set half   [expr {[llength $stripe] / 2}]
  set order  [concat \
    [serpentine [lrange $stripe 0 [expr {$half - 1}]] 1] \
    [serpentine [lrange $stripe $half end] 0]]
  lappend chains $order
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

set handle [open $scan_chain_file w]
set chain 0
foreach order $chains {
  set port_index [expr {$chain + ([info exists scan_chain_base] ? $scan_chain_base : 0)}]
  set in_bterm [$block findBTerm "scan_in\[$port_index\]"]
  set previous [$in_bterm getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$port_index\]"]
    $in_bterm connect $previous
  }

  foreach name $order {
    set inst [$block findInst $name]
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL drives scan_out low until the chains exist, and the outputs may
  # share one tie net. The tie cell goes with the last of them.
  set out_bterm [$block findBTerm "scan_out\[$port_index\]"]
  set tie_net [$out_bterm getNet]
  $out_bterm disconnect
  $out_bterm connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] <= 1} {
    foreach iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  } elseif {$tie_net ne "NULL" && [$tie_net getName] eq [$out_bterm getName]} {
    # a tie net still shared by other outputs must not keep this port's name,
    # or the written netlist drives the port from the tie cell as well
    $tie_net rename "scan_tie_$port_index"
  }

  # the chain file gives netlist names, without the database's escapes
  puts $handle "chain $port_index scan_in\[$port_index\] scan_out\[$port_index\] [llength $order]"
  foreach name $order {
    puts $handle "  [string map {\\ {}} $name]"
  }
  puts "stitch: chain $chain has [llength $order] flops"
  incr chain
}
close $handle

# every clock gate's test enable must be the scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set test_enable [$inst findITerm SE]
  if {$test_enable ne "NULL" && [$test_enable getNet] ne $scan_enable} {
    puts "stitch: warning, [$inst getName]/SE is not on scan_en"
  }
}
