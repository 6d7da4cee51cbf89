# ============================================================================
# grid.tcl  Port partition power grid
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Strap sizes
# ----------------------------------------------------------------------------

set rail_width     0.018
set m5_width       0.12
set m5_pitch       5.4
set m6_width       0.288
set m6_pitch       6.48
set macro_m5_width 0.216
set macro_m5_pitch 4.18

# M6 straps are symmetric about the core's horizontal center line, with a
# VDD strap on it, so that the mirrored copies in the south row present the
# same straps to the top's M7.
set core_box    [$block getCoreArea]
set core_height [expr {double([$core_box dy]) / $dbu}]
set center      [expr {$core_height / 2}]
set m6_offset   [expr {$center - $m6_pitch * floor(($center - $m6_width) / $m6_pitch)}]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch \
  -spacing [expr {$m5_pitch / 2 - $m5_width}] -offset [expr {$m5_pitch / 4}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch \
  -spacing [expr {$m6_pitch / 2 - $m6_width}] -offset $m6_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The macros' supply pins run east to west on M4. The core straps stop at
# the macro halo, and two wider pairs at half the macro's width cross each
# macro instead and rise to the core grid's M6.
define_pdn_grid -name macros -macro -cells $macro_cell -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width $macro_m5_width -pitch $macro_m5_pitch \
  -spacing [expr {$macro_m5_pitch / 2 - $macro_m5_width}] -offset [expr {$macro_m5_pitch / 4}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# every supply shape must reach the M6 pins
check_power_grid -net VDD
check_power_grid -net VSS
