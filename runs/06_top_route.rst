=====================================================
Runs 11 and 12: the top's clock tree, route and GDS
=====================================================

Run 11: clock tree and global route
===================================

Run 11 took the top placed in run 09 (on the views of the routed partition
of run 08) through ``flow/are_top/clock.tcl`` and
``flow/are_top/global_route.tcl``. The clock stage's log reads:

.. code-block:: text

   clock: 25 delay buffers before 49 core clock gates, gated registers -8.2 to 17.6 ps off the free ones at 631.9 ps
   clock: 16 root and 6 branch delay buffers, registers at 1072.8 ps, partition pins at 698.5 ps, offset 374.4 ps against 375.9
   4_cts_before_repair: setup WNS -293.6 ps, TNS -2982.4 ps, hold WNS -133.7 ps
   4_cts: setup WNS -63.8 ps, TNS -170.5 ps, hold WNS -53.6 ps
   4_cts: 1140 hold delay cells, 73559 instances after 6.7 min

The partitions' clock pins sit on a branch of their own that already takes
698.5 ps at SS, most of it in three long buffered spans along the spine;
the top's registers are delayed to 374.4 ps after those pins so that they
meet the partitions' registers. The insertion delay of about 1,073 ps that
results is the largest single cost in the top's timing: with 5% derate on
each side, the late and early edges of the same clock differ by about
100 ps on the common part of the tree alone.

Global route first failed to converge with adjustments of 0.25 (M3 to M7)
and 0.40 (M2): a one-iteration trial left 5,368 overflowing edges, most of
them on M3, and the router closed M7 over the partitions, because it blocks
the top layer of its range above a block whose obstructions end one layer
below. The range now ends on M8, which gets no capacity, so that M7 stays
open over the partitions and M8 still carries only the supply. With
adjustments of 0.10 and 0.25 the route ended with no overflow:

.. code-block:: text

   Total         14462996       2873633           19.87%             0 /  0 /  0
   BAND south 40.1 um, M4: 532 wires on 834 tracks (63.8%)
   BAND south 40.1 um, M6: 250 wires on 626 tracks (39.9%)
   BAND north 40.1 um, M4: 524 wires on 834 tracks (62.8%)
   BAND north 40.1 um, M6: 243 wires on 626 tracks (38.8%)
   5_grt_before_repair: setup WNS -101.5 ps, TNS -1448.6 ps, hold WNS -32.5 ps
   5_grt: setup WNS -63.8 ps, TNS -79.3 ps, hold WNS -13.4 ps

M4 beside the keep-out is at 63% against the plan's 50% (R7), worse than
the 55% of run 07, since the lower adjustment lets the router fill more of
each layer. The repair at global route inserted 1,191 hold buffers.

What the global route's timing report shows
-------------------------------------------

* Setup, -63.8 ps: ``m_axis_tready`` to the enable of the local port's
  output clock gate (``u_local_port.u_gate_output.u_icg/ENA``). The input
  has 560 ps of the cycle outside; its three gates sit near the west edge
  at about (99, 113) um, while the clock gate stands at (195, 158) um, so
  the enable wire is about 140 um long and reaches the gate with a slew of
  135 ps, which makes the gate's setup time 83.5 ps. The gate's clock pin
  is, as for every clock gate, earlier than the registers it feeds.
* Hold, -13.4 ps at FF: the link inputs of ``u_port_zp`` straight from the
  top's ports. Those nets are kept as plain wires (``set_dont_touch`` in
  placement), so the repair cannot pad them; the margin has to come from
  the clock tree (the partition pins against the top's registers at FF) or
  from the partition.
* Slew: ``clone_1__100044_/A`` at 558 ps against 320 ps. The net is the
  test-mode select of the clock multiplexers, driven from the west edge;
  the repair's gate cloning put a copy of the AND gate 265 um away, and no
  design repair ran after the cloning.

Run 12: detailed route, final database and GDS
==============================================

Run 12 routed run 11's global route. The partition's LEF of run 10 is the
same file as that of run 08 (``cmp``), and its Liberty differs by under
0.5 ps, so the top's placement and tree stand; route and the stages after
it read run 10's views. Since the top's make rules hash the views into
every stage's stamp, these stages were run by their scripts with make's
environment rather than through make; a clean ``make`` rebuilds the top on
run 10's views from synthesis.

Detailed route, 8 threads (``build/are_top/logs/5_route.log``), after each
iteration:

.. code-block:: text

   iteration   violations   minutes
   0               89,519      50.7
   1               43,841      64.5
   2               41,491      49.9
   3               13,366      37.6
   4                8,927      20.9
   5                6,655      16.5

After 4 hours the router was still losing a quarter of its violations an
iteration, which would have needed about fifteen more iterations, and it
was stopped in the sixth. The partition needed 13.7 and 16.1 minutes for
its first two iterations, with 18,062 and 2,802 violations left, and was
clean after eight. Per unit of wire the top starts with as many violations
as the partition (0.053 a micrometre), but its first repair iteration
removed half of them where the partition's removed 84%. Every iteration's
table has M2 and M3 as the worst layers (iteration 0: 18,276 end-of-line
keep-out and 10,099 short markers on M2, 8,915 and 5,177 on M3), while M7
carried 80,207 um of the 1,690,868 um of wire and M4 to M7 were between 7%
and 29% used at global route. The spine was globally routed with an
adjustment of 0.10 on M3 to M7 and 0.25 on M2, where the partition's route
used 0.25 and 0.40, so the global router packed the two lowest layers
fuller than the detailed router can finish.

The top therefore has no routed database, GDS or whole sign-off run yet.

Run 13: the top again through make, and a global route for the next pass
=========================================================================

With run 10's views in the partition's build folder, ``make cts-are_top``
rebuilt the top from synthesis (12 minutes to the clock tree), now with
the reset feeds' nets named apart from their buffers. Placement and tree
came out as in runs 09 and 11:

.. code-block:: text

   3_place: setup WNS 0.9 ps, TNS 0.0 ps, hold WNS 11.6 ps
   4_cts: setup WNS -63.8 ps, TNS -170.5 ps, hold WNS -53.9 ps
   4_cts: 1138 hold delay cells, 73557 instances after 6.2 min

Global route was tried on run 11's tree with other layer adjustments,
each trial a global route alone (``global_route -allow_congestion``, no
repair), to see whether M2 and M3 can be relieved without overflow:

.. code-block:: text

   trial  M2    M3    M4    M6    overflow  M4 bands (S/N)  M6 bands (S/N)
   base   0.25  0.10  0.10  0.10  0         62.4% / 63.9%   39.8% / 37.7%
   t1     0.50  0.35  0.10  0.10  0         72.5% / 71.6%   52.7% / 50.5%

(M5 and M7 at 0.10 throughout.) Trial t1 moved 153,000 units of demand
off M2 and 88,000 off M3 onto M4 to M7 (M7 from 6.7% to 10.2% used) and
still ended with no overflow, in 13 minutes against 8.5. It is the
setting that ``flow/are_top/late_setup.tcl`` now holds. It makes the bands
beside the keep-out fuller (R7 stays open). A region adjustment of the
bands alone (``set_global_routing_region_adjustment``) raised the router's
M4 and M6 resources instead of lowering them (M4 from 2,484,519 to
5,711,369) and was dropped. Two trials that took half of M4 over the whole top
(t1's setting with M4 at 0.50, one of them with M6 at 0.50 as well) still
had overflow after 10 of the router's extra iterations (about 27 minutes)
and were stopped, so the bands' 50% is not reached by a layer adjustment.

Run 13's global route with t1's setting, through make and with its
repair (43.4 minutes), ended with no overflow:

.. code-block:: text

   5_grt_before_repair: setup WNS -68.3 ps, TNS -1395.3 ps, hold WNS -43.4 ps
   5_grt: setup WNS -56.4 ps, TNS -90.6 ps, hold WNS -21.9 ps
   BAND south 40.1 um, M4: 606 wires on 834 tracks (72.7%)
   BAND north 40.1 um, M4: 600 wires on 834 tracks (71.9%)

The worst setup path is still ``m_axis_tready`` to the output clock gate's
enable. Its database (``build/are_top/5_1_grt.odb``) is the start of the
next detailed route, which has not been run.
