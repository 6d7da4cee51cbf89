# ============================================================================
# synth.tcl  Yosys synthesis to ASAP7 at the SS corner
# ============================================================================

source $::env(FLOW_DIR)/common/kit.tcl

set design   $::env(DESIGN)
set out_dir  $::env(OUT_DIR)
set clock_ps $::env(CLOCK_PS)

# ----------------------------------------------------------------------------
# Cell views
# ----------------------------------------------------------------------------

# every flavour as black boxes, so that the wrappers' kit cells resolve
foreach lib [kit_libs SS] {
  yosys read_liberty -lib $lib
}
yosys read_liberty -lib $kit_macro_lib

# the mapping views: LVT only, gates apart from flops
set flop_lib {}
set gate_libs {}
foreach lib [kit_libs SS] {
  if {![string match *_LVT_* $lib]} {
    continue
  }
  if {[string match *_SEQ_* $lib]} {
    set flop_lib $lib
  } else {
    lappend gate_libs -liberty $lib
  }
}
set dont_use_args {}
foreach pattern $kit_dont_use {
  lappend dont_use_args -dont_use $pattern
}

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

yosys read_slang --top $design {*}$::env(RTL_FILES)
yosys hierarchy -check -top $design

# ----------------------------------------------------------------------------
# Generic synthesis, flat inside the partition
# ----------------------------------------------------------------------------

yosys synth -top $design -flatten -noabc
yosys opt_clean -purge

# Registers take the names of their outputs before mapping, so that
# equivalence and scan reports can find them.
yosys splitnets
yosys rename -wire t:*DFF*

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

yosys dfflibmap -liberty $flop_lib {*}$dont_use_args

set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $kit_buffer"
puts $handle "set_load 3.0"
close $handle

# ABC reads the Liberty files directly. The shared cache of merged SCL
# files in /tmp gave ABC libraries without inverters and stopped it.
yosys libcache -scl -disable
yosys abc {*}$gate_libs {*}$dont_use_args -D $clock_ps -constr $constraints
yosys opt_clean -purge

yosys hilomap -singleton -hicell $kit_tie_high H -locell $kit_tie_low L
yosys setundef -zero
yosys insbuf -buf $kit_buffer A Y
yosys opt_clean -purge

# ----------------------------------------------------------------------------
# Netlist and reports
# ----------------------------------------------------------------------------

yosys check
set stat_args {}
foreach lib [concat [kit_libs SS] $kit_macro_lib] {
  lappend stat_args -liberty $lib
}
yosys tee -o $out_dir/synth_stat.txt stat {*}$stat_args
yosys write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
