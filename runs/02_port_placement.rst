=====================================
Run 02 to 04: partition placement
=====================================

The partition was placed at full size (four macros, every flop as an
SDFHx1 scan flop, eight chains stitched by placement) at 900 MHz.

Run 02 placed the first RTL (8 lanes). Placement reported
``3_place: setup WNS -220.1 ps, TNS -177520.2 ps`` after repair, with 33
to 40 gate levels on the worst paths. The worst groups were the
transmitter's pending grant counts (the crossbar queue read pointer
selecting a step, a 12:1 multiplexer of granted totals and a 17-bit
compare), the receive queue's credit count behind the S1 slot lookup, and
the lanes' ripple-carry significand add.

The RTL was changed at the cause (commits ``2ee50c2`` and ``28f1bcb``):
prefix adders in the lanes and the slot number, one granted total per step
entry in the transmitter, the slot number computed as an operand enters its
queue so that S1 starts its 128-way lookup from a register, and the send
decision moved into S4. ``ADDER_LANES`` became 4 (run 01).

Run 03 placed that RTL.

======================== ============== ==============
Figure                   Run 02         Run 03
======================== ============== ==============
cells (synthesis)        47,183         40,529
setup WNS before repair  -314.1 ps      -44.0 ps
setup WNS after repair   -220.1 ps      +7.9 ps
setup TNS after repair   -177,520 ps    0 ps
hold WNS                 +16.5 ps       +7.4 ps
placed instances         51,533         42,153
======================== ============== ==============

Run 04 built the clock tree and repaired setup and hold at SS and FF:
``4_cts: setup WNS 1.0 ps, TNS 0.0 ps, hold WNS 4.7 ps``. Hold repair
inserted 5,016 HB4xp67 delay cells, mostly on the scan chain hops, which
raised the utilization from 54% to 61%. Stitching the chains along the
clock tree's leaves is the next step.

Not run yet: routing, extraction, the fast corner after routing.
