# ============================================================================
# eco_liberty.tcl  Run-time copies of the kit's flop libraries for repair
# ============================================================================

# The kit's clock gates (ICG*) give their falling clock arc a condition,
# when : "(ENA) + (!ENA * SE)". In mode shift the scan enable holds SE at 1,
# OpenSTA then passes no edge through the gate, and every register behind a
# gate is left unclocked: the third round's first shift session found 1,239
# registers on tck, took its port budgets from the mean of those alone, and
# did not see scan_in[48] at -155.1 ps, which sign-off reads. Sign-off times
# the gates with the condition taken out of that arc; the repair sessions
# read copies of the flop libraries made the same way, under the build
# folder. The copies are made at run time and never committed.
proc eco_flop_library {lib out_dir} {
  if {![string match *_SEQ_* [file tail $lib]]} {
    return $lib
  }
  file mkdir $out_dir
  set copy $out_dir/[file tail $lib]
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set count [regsub -all {(timing_type : combinational_fall;\n[ \t]*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$count == 0} {
    error "eco_flop_library: no clock gate arc with the enable condition in $lib"
  }
  set handle [open $copy.new w]
  puts -nonewline $handle $text
  close $handle
  file rename -force $copy.new $copy
  puts "eco_liberty: [file tail $lib] copied with $count clock gate arcs unconditioned"
  return $copy
}
