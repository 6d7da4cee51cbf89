#!/usr/bin/env tclsh
# ============================================================================
# macro_lib.tcl  Macro Liberty copy without power groups
# ============================================================================

# usage: tclsh flow/macro_lib.tcl KIT_LIB OUT_LIB
#
# The kit's fakeregfile view states placeholder clock, pin and leakage
# power. Sign-off adds each macro's power by hand, so every internal_power
# and leakage_power group and the cell_leakage_power attribute go, and the
# timing stays exactly as shipped.

lassign $argv source_file target_file
set handle [open $source_file r]
set text [read $handle]
close $handle

set kept {}
set removed 0
set position 0
set length [string length $text]

while {$position < $length} {
  # next group header or leakage attribute
  if {![regexp -start $position -indices {\m(internal_power|leakage_power)\s*\([^)]*\)\s*\{|\mcell_leakage_power\s*:[^;]*;} \
      $text match]} {
    append kept [string range $text $position end]
    break
  }
  lassign $match start end
  set header [string range $text $start $end]
  append kept [string range $text $position [expr {$start - 1}]]

  if {[string match cell_leakage_power* $header]} {
    set position [expr {$end + 1}]
    incr removed
    continue
  }

  # skip to the brace that closes the group
  set depth 1
  set cursor [expr {$end + 1}]
  while {$depth > 0 && $cursor < $length} {
    set character [string index $text $cursor]
    if {$character eq "\{"} {
      incr depth
    } elseif {$character eq "\}"} {
      incr depth -1
    }
    incr cursor
  }
  if {$depth != 0} {
    error "macro_lib: unbalanced group at character $start of $source_file"
  }
  set position $cursor
  incr removed
}

# every power figure must be gone, or sign-off counts it on top
foreach word {internal_power leakage_power rise_power fall_power} {
  if {[regexp "(^|\[^_a-z\])${word}\\s*\\(" $kept]} {
    error "macro_lib: $word is still in the copy"
  }
}
if {[regexp {\mcell_leakage_power} $kept]} {
  error "macro_lib: cell_leakage_power is still in the copy"
}

file mkdir [file dirname $target_file]
set handle [open $target_file w]
puts -nonewline $handle $kept
close $handle
puts "macro_lib: $removed power groups and attributes removed, written to $target_file"
