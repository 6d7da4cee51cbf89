# ============================================================================
# flat_timing.tcl  Flat timing of the top with all six partitions
# ============================================================================
# usage: sta -no_init -no_splash -exit scripts/flat_timing.tcl
#   Run from the project's root. Each mode and corner is timed in an sta
#   session of its own, which this script starts, and the run fails on any
#   negative setup or hold slack and on any missing netlist, SPEF or report.
#   The nets that cross a partition's boundary are timed on one network each,
#   joined by scripts/spef_stitch.py from both levels' SPEF.
#   FLAT_TOP_DIR and FLAT_PARTITION_DIR name other sign-off folders, and
#   FLAT_TOP_NETLIST another netlist of the top. FLAT_TRIAL=1 reads no SPEF
#   of the top, for a top that is not routed yet, and such a run never passes.

set modes      {func shift}
set corners    {SS FF}
set threads    [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 2}]
set top        are_top
set partition  are_port
set instances  {u_port_xp u_port_xn u_port_yp u_port_yn u_port_zp u_port_zn}
set out_dir    [expr {[info exists ::env(CHECKS_DIR)] ? $::env(CHECKS_DIR) : "build/checks"}]/flat_timing
set trial      [expr {[info exists ::env(FLAT_TRIAL)] && $::env(FLAT_TRIAL) eq "1"}]

# Sign-off writes each level's final netlist and extracted parasitics.
set top_dir       [expr {[info exists ::env(FLAT_TOP_DIR)] ? $::env(FLAT_TOP_DIR) : "build/signoff/$top"}]
set partition_dir [expr {[info exists ::env(FLAT_PARTITION_DIR)] ? $::env(FLAT_PARTITION_DIR) : "build/signoff/$partition"}]
set top_netlist   [expr {[info exists ::env(FLAT_TOP_NETLIST)] ? $::env(FLAT_TOP_NETLIST) : "$top_dir/layout/final.v"}]

proc fail {message} {
  puts "flat-timing: FAIL: $message"
  exit 1
}

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$path is missing or empty"
  }
}

# ============================================================================
# Driver: one session for each mode and corner
# ============================================================================

if {![info exists ::env(FLAT_MODE)]} {
  file mkdir $out_dir
  set results {}
  set failed 0

  # Boundary nets, joined once for each corner
  set stitched {}
  foreach corner [expr {$trial ? {} : $corners}] {
    set log $out_dir/stitch_$corner.log
    set command [list python3 scripts/spef_stitch.py --top $top_dir/parasitics/$corner.spef \
                   --partition $partition_dir/parasitics/$corner.spef \
                   --output $out_dir/boundary_$corner.spef --table $out_dir/boundary_$corner.txt]
    foreach instance $instances {
      lappend command --instance $instance
    }
    file delete $out_dir/boundary_$corner.spef $out_dir/boundary_$corner.txt
    set status [catch {exec {*}$command > $log 2>@1}]
    set handle [open $log]
    puts "flat-timing: $corner: [string trim [read $handle]]"
    close $handle
    if {$status} {
      puts "flat-timing: $corner: the boundary nets could not be joined (see $log)"
      set failed 1
    } else {
      lappend stitched $corner
    }
  }

  foreach mode $modes {
    foreach corner $corners {
      if {!$trial && $corner ni $stitched} {
        continue
      }
      set log $out_dir/${mode}_$corner.log
      set started [clock seconds]
      set status [catch {
        exec env FLAT_MODE=$mode FLAT_CORNER=$corner [info nameofexecutable] -no_init -no_splash \
          -threads $threads -exit [info script] > $log 2>@1
      }]
      set summary {}
      set inside {}
      set annotation {}
      set handle [open $log]
      foreach line [split [read $handle] \n] {
        if {[string match "flat-timing: *" $line]} {
          puts $line
        }
        if {[regexp {^FLAT (\S+) (\S+) setup_wns (\S+) setup_tns (\S+) hold_wns (\S+) hold_tns (\S+)$} $line -> \
               line_mode line_corner setup_wns setup_tns hold_wns hold_tns]} {
          set summary [list $setup_wns $setup_tns $hold_wns $hold_tns]
        }
        if {[regexp {^FLAT_INSIDE \S+ \S+ setup_wns (\S+) hold_wns (\S+)$} $line -> inside_setup inside_hold]} {
          set inside [list $inside_setup $inside_hold]
        }
        if {[regexp {^FLAT_ANNOTATION \S+ \S+ unannotated (\d+) partial (\d+)$} $line -> unannotated partial]} {
          set annotation [list $unannotated $partial]
        }
      }
      close $handle
      set seconds [expr {[clock seconds] - $started}]
      if {$status || [llength $summary] != 4 || [llength $inside] != 2 || [llength $annotation] != 2} {
        puts "flat-timing: $mode $corner did not finish ($seconds s, see $log)"
        set failed 1
        continue
      }
      lassign $summary setup_wns setup_tns hold_wns hold_tns
      lassign $inside inside_setup inside_hold
      lassign $annotation unannotated partial
      lappend results [format "%-6s %-3s %10.2f %12.1f %10.2f %12.1f %10.2f %10.2f %6d %6d %5d s" $mode $corner \
                         $setup_wns $setup_tns $hold_wns $hold_tns $inside_setup $inside_hold \
                         $unannotated $partial $seconds]
      if {$setup_wns < 0 || $hold_wns < 0} {
        set failed 1
      }
    }
  }

  puts "flat-timing: mode   corner  setup WNS    setup TNS   hold WNS     hold TNS  inside partitions (ps)  drivers not annotated"
  puts "flat-timing:                                                             setup WNS   hold WNS   fully partly"
  foreach row $results {
    puts "flat-timing: $row"
  }
  if {$trial} {
    puts "flat-timing: trial without the top's parasitics, so no pass"
    set failed 1
  }
  if {$failed} {
    puts "FLAT-TIMING FAIL"
    exit 1
  }
  puts "FLAT-TIMING PASS"
  exit 0
}

# ============================================================================
# Session: one mode at one corner
# ============================================================================

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

set partition_netlist $partition_dir/layout/final.v
set top_spef          $top_dir/parasitics/$corner.spef
set partition_spef    $partition_dir/parasitics/$corner.spef
set sdc               constraints/$top.$mode.sdc
set boundary_spef     $out_dir/boundary_$corner.spef
set boundary_table    $out_dir/boundary_$corner.txt
set needed [list $top_netlist $partition_netlist $partition_spef $sdc]
if {!$trial} {
  lappend needed $top_spef $boundary_spef $boundary_table
}
foreach path $needed {
  need_file $path
}
if {![info exists ::env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set, so the kit's Liberty cannot be found"
}

# ----------------------------------------------------------------------------
# Liberty of the corner, every Vt flavour
# ----------------------------------------------------------------------------

# The flop libraries are read as sign-off reads them, with the clock gates'
# falling clock arc taken out of its enable condition
# (flow/are_top/eco_liberty.tcl): as the kit gives it, a gate whose scan
# enable is held at 1 in mode shift passes no edge, and run 18's flat check
# left every register behind a gate untimed in mode shift (-11.3 ps at SS
# where sign-off's top alone read -155.1 ps).
source flow/common/kit.tcl
source flow/are_top/eco_liberty.tcl
set kit_vts {L R SL}
foreach lib [concat [kit_libs $corner] $kit_macro_lib] {
  need_file $lib
  if {[catch {eco_flop_library $lib $out_dir/liberty_${mode}_$corner} copy]} {
    fail $copy
  }
  read_liberty $copy
}

# ----------------------------------------------------------------------------
# Netlists, linked flat
# ----------------------------------------------------------------------------

read_verilog $partition_netlist
read_verilog $top_netlist
link_design $top

foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne $partition} {
    fail "$instance is not an instance of $partition in $top_netlist"
  }
}

proc names {objects} {
  set result {}
  foreach object $objects {
    lappend result [get_full_name $object]
  }
  return $result
}

# get_nets -of_objects gives NULL for a pin without a net
proc net_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  return [expr {$net eq "NULL" ? {} : $net}]
}

# ----------------------------------------------------------------------------
# Boundary pins
# ----------------------------------------------------------------------------

# The table holds every pin of every partition instance. A pin that was not
# joined must be unused on the side that has no parasitics for it.
set boundary [dict create]
if {!$trial} {
  set pin_count [dict create]
  set handle [open $boundary_table]
  foreach line [split [read $handle] \n] {
    if {$line eq ""} {
      continue
    }
    set fields [split $line " "]
    if {[llength $fields] != 4} {
      fail "unparsed line in $boundary_table: $line"
    }
    lassign $fields instance port state
    set pin [get_pins -quiet $instance/$port]
    if {$instance ni $instances || [llength $pin] != 1} {
      fail "$instance/$port of $boundary_table is not a pin of a partition instance"
    }
    dict incr pin_count $instance
    if {$state eq "stitched"} {
      dict set boundary [get_full_name $pin] 1
      continue
    }
    if {$state ni {outside_only inside_only open}} {
      fail "unparsed line in $boundary_table: $line"
    }
    if {$state ne "inside_only"} {
      set inside [get_nets -quiet $instance/$port]
      if {[llength $inside] && [llength [get_pins -quiet -of_objects $inside]]} {
        fail "$instance/$port has loads or drivers inside the partition but no parasitics there"
      }
    }
    if {$state ne "outside_only"} {
      set outside [net_of $pin]
      if {[llength $outside]} {
        set others [lsearch -all -inline -not -exact [names [get_pins -quiet -of_objects $outside]] \
                      [get_full_name $pin]]
        if {[llength $others] || [llength [get_ports -quiet -of_objects $outside]]} {
          fail "$instance/$port is connected at the top but no net of the top's parasitics reaches it"
        }
      }
    }
  }
  close $handle
  foreach instance $instances {
    set pins [llength [get_pins $instance/*]]
    if {![dict exists $pin_count $instance] || [dict get $pin_count $instance] != $pins} {
      fail "$boundary_table does not list all $pins pins of $instance"
    }
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The delay calculator looks a driver's network up under the highest net of
# its flat net, so a partition's port nets, read under the instance, are
# never used. The joined networks of the boundary nets are read last and
# replace the top's networks of the same name.
foreach instance $instances {
  read_spef -path $instance $partition_spef
}
if {$trial} {
  puts "flat-timing: trial, no parasitics of the top"
} else {
  read_spef $top_spef
  read_spef $boundary_spef
}

# Unannotated drivers to the report. None of them may be on a boundary net.
set report $out_dir/${mode}_$corner.rpt
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set handle [open $report w]
puts -nonewline $handle $annotation
close $handle

set unannotated {}
set partial {}
set boundary_drivers {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> unannotated]
      || [regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]
      || [regexp {^  \S} $line] || $line eq ""} {
    continue
  }
  if {![regexp {^ (\S+)$} $line -> driver]} {
    fail "unparsed line of the annotation report: $line"
  }
  # the net of a top-level port carries the port's name
  set pin [get_pins -quiet $driver]
  if {[llength $pin] == 1} {
    set net [net_of $pin]
  } elseif {[llength [get_ports -quiet $driver]] == 1} {
    set net [get_nets -quiet $driver]
  } else {
    fail "the annotation report names $driver, which is neither a pin nor a port"
  }
  if {[llength $net] == 0} {
    continue
  }
  foreach name [concat [names $net] [names [get_pins -quiet -of_objects $net]]] {
    if {[dict exists $boundary $name]} {
      lappend boundary_drivers "$driver ($name)"
      break
    }
  }
}
if {$unannotated eq "" || $partial eq ""} {
  fail "$mode $corner: no annotation counts in $report"
}
puts "flat-timing: $mode $corner: $unannotated drivers unannotated, $partial partly annotated"
puts "FLAT_ANNOTATION $mode $corner unannotated $unannotated partial $partial"
if {[llength $boundary_drivers]} {
  fail "$mode $corner: drivers of boundary nets not fully annotated: [llength $boundary_drivers],\
        first [lindex $boundary_drivers 0]"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The top's SDC measures its port budgets from the propagated tree, which
# the sdc helper sets up once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The partitions' macros have only a typical view. Their own SDC derates them
# by 10%, which the top's SDC cannot name, since the top has no macro.
set macro_cells [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $macro_cells] == 0} {
  fail "no Liberty cell fakeregfile_128x64 to derate"
}
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells

# Paths from a register of a partition to a register of the same one get a
# group each, to hold against the partition's own sign-off.
set clock_pins [all_registers -clock_pins]
set data_pins  [all_registers -data_pins]
set inside_groups {}
foreach instance $instances {
  set from {}
  foreach pin $clock_pins {
    if {[string match $instance/* [get_full_name $pin]]} {
      lappend from $pin
    }
  }
  set to {}
  foreach pin $data_pins {
    if {[string match $instance/* [get_full_name $pin]]} {
      lappend to $pin
    }
  }
  group_path -name inside_$instance -from $from -to $to
  lappend inside_groups inside_$instance
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

check_setup -verbose >> $report
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 >> $report

set endpoints [sta::endpoint_count]
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

# An infinite slack means that nothing was timed.
if {$endpoints == 0 || abs($setup_wns) > 1e6 || abs($hold_wns) > 1e6} {
  fail "$mode $corner: no path was timed ($endpoints endpoints)"
}

set inside_setup 1e30
set inside_hold  1e30
foreach {delay name} {max inside_setup min inside_hold} {
  set worst {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 -path_group $inside_groups] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$slack < [set $name]} {
      set $name $slack
      set worst $path_end
    }
  }
  if {$worst ne {}} {
    set handle [open $report a]
    puts $handle "\nworst path inside a partition ($delay)\n"
    close $handle
    sta::redirect_file_append_begin $report
    sta::report_path_ends [list $worst]
    sta::redirect_file_end
  }
}
if {abs($inside_setup) > 1e6 || abs($inside_hold) > 1e6} {
  fail "$mode $corner: no path inside a partition was timed"
}

puts [format "flat-timing: %s %s: %d endpoints, setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
        $mode $corner $endpoints $setup_wns $setup_tns $hold_wns $hold_tns]
puts [format "FLAT %s %s setup_wns %.2f setup_tns %.2f hold_wns %.2f hold_tns %.2f" \
        $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
puts [format "flat-timing: %s %s: inside the partitions setup WNS %.1f ps, hold WNS %.1f ps" \
        $mode $corner $inside_setup $inside_hold]
puts [format "FLAT_INSIDE %s %s setup_wns %.2f hold_wns %.2f" $mode $corner $inside_setup $inside_hold]
