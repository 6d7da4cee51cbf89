============================================
Run 06: the partition routed and signed off
============================================

The partition was taken from its clock tree through global and detailed
routing, fill and GDS, and ``signoff run signoff/are_port.toml`` was run
whole on it (report of 05:06, RTL of commit ``43382a3``, flow in the
working tree that the commit after this record holds). The chains had been
re-stitched along the clock tree's leaves to cut the hold buffers on the
scan hops. Detailed routing took 59.5 minutes and ended with
``[INFO DRT-0199] Number of violations = 0``.

The verdict was SIGNOFF FAIL. Timing, power and drop passed.

=============================== ========================== ==========
Figure                          Value                      Limit
=============================== ========================== ==========
setup slack, func, SS           +3.4 ps                    0
hold slack, func, FF            +1.8 ps                    0
setup slack, shift, SS          +5,694 ps                  0
clock pin slew, TT              30.2 ps                    60 ps
port register skew, SS          20.5 ps                    55.6 ps
power on the workload, SS       29.92 mW                   none
macro power                     12.07 mW (4 x 3.0 mW plus
                                output switching)
static drop, VDD                0.578% (3.64 mV)           0.6%
static drop, VSS                0.593% (3.73 mV)           0.6%
placed cells                    44,154                     none
utilization                     58.3%                      none
wire length                     345,346 um                 none
=============================== ========================== ==========

The drop was measured by signoff on the workload's activity (100% of the
pins annotated, the steady-state window of the sustained run) with each
macro counted at 3.0 mW. The partition's share of the static drop is
therefore met, with 0.007 points to spare on VSS.

The failures all follow from the re-stitched chains. Their first scan hops
were left open by the route (8 nets on SI pins), which makes 8 unconnected
``scan_in`` inputs (structure), 8 unconstrained endpoints (constrained),
opens in routing and lvs, and 2 SI pins over the slew limit (electrical).
The router's markers also included 4,975 corner-spacing faults on M2 and M3
(``Corner_Spacing``), which drc reads as 1,206 markers of M2.S.6 and
M3.S.6, and 4 wires of the database were missing from the GDS. Each is a
row of ``signoff/pending``.

Not run: the top's views from this database, the scan shift simulation and
the flat timing, which wait for a clean route.
