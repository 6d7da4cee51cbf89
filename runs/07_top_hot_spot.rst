=================================================================
Runs 14 and 15: the top's detailed route and its crowded spot
=================================================================

Run 14: detailed route of run 13
================================

Run 14 routed run 13's global route (half of M2 and a third of M3 taken
from the global router) through ``make``, with 12 threads, since the
router runs alone on the machine (peak 36.6 GB). Violations and minutes
after each iteration (``build/are_top/logs/5_route.log``):

.. code-block:: text

   iteration   violations   minutes        iteration   violations   minutes
   0               48,822      29.7        7                  924       6.4
   1               22,146      39.1        8                  793       8.3
   2               21,723      29.9        9                  683       9.7
   3                3,790      19.6        10                 381       9.6
   4                1,976      11.0        11                 302      14.4
   5                1,433       7.5        12                 288      17.3
   6                1,186       7.1        13                 270      25.3

The first iteration left 45% fewer violations than run 12's (48,822
against 89,519), and the first six iterations took 2 hours 18 minutes
against 4 hours, so the global route's adjustments did what they were set
for. From iteration 11 on, though, each iteration removed 5% or less while
taking longer, and the router used about 2.5 of its 12 threads (iteration
13: 39 minutes of processor time in 25 minutes): a few workers held up
each batch. The run was stopped in its fifteenth iteration, 4 hours in, as
not converging in the time left.

Where the violations stand
--------------------------

The router's report after iteration 10 (``-drc_report_iter_step 10``)
lists 385 markers, mostly end-of-line keep-out (172), shorts (64) and
spacing (53). Counted in 20 um squares, 297 of them lie in one square,
(240 to 260, 140 to 160) um, at the middle of the crossbar, and 345 within
(238 to 252, 120 to 170) um. The nets named are tree buffers' outputs
(``tree_*_net``), leaf clock nets of the crossbar's source entries and
plain logic.

Run 13's databases show why. In its global-routed database, the 14 by 18
um around (243, 147) um hold 1,016 instances with 169 um2 of cells in 252
um2 (67%), 303 of them BUFx6f, the cell that both the placement's trees
for wide control nets (``tree_*``) and the repair's wire buffers use. In
its placed database, counted in 10 um bins, the bin at (240, 140) um held
490 instances at 80% of its area, 129 of them tree buffers, where the next
densest bin held 67%. The tree builder in ``flow/are_top/place.tcl`` sets
each buffer at the centre of the loads it drives; many of the 160 wide
nets have loads all over the crossbar, so their groups' centres fall
together at its middle, and the repair's buffers on those buffers' wires
joined them. Legalization then packed the spot, and that is where the
router's markers stayed.

Run 15: buffers out of overfull bins
====================================

An incremental global placement of the tree buffers alone was tried
first: with every cell placed it does nothing (``GPL-0156``), and with the
2,680 tree buffers unplaced it placed them against locked cells for 300
iterations without converging and then, unlocking every cell, spread the
whole placement, doubling its wire length (HPWL 1.20e6 to 2.43e6 um). It
was stopped before the clock tree and dropped.

``flow/are_top/place.tcl`` now moves buffers instead, once the repair has
run and before legalization: a tree or repair buffer whose 10 um bin
would go over 55% of the bin's free row area (the placement's target
density) goes to the centre of the nearest bin with room, at most four
bins away; port buffers and the reset feeds stay. The stage also reports
its densest bins. Run 15 placed the top again with that step:

.. code-block:: text

   place: 160 nets buffered by location with 2680 buffers
   place: 1980 tree and repair buffers moved to bins with room
   3_place_before_repair: setup WNS -61.1 ps, TNS -497.4 ps, hold WNS 11.6 ps
   place: densest 10 um bins (290, 140) um 58%, (320, 140) um 58%, (210, 130) um 57%
   3_place: setup WNS 3.0 ps, TNS 0.0 ps, hold WNS 11.6 ps

The densest bin fell from 80% to 58%, and placement's slack stayed as it
was (run 13: setup 0.9 ps, hold 11.6 ps).

Run 15's tree and global route
------------------------------

The clock tree and the global route followed through ``make`` (global
route with its repair, 39.1 minutes):

.. code-block:: text

   4_cts: setup WNS -66.9 ps, TNS -176.6 ps, hold WNS -52.5 ps
   4_cts: 1232 hold delay cells, 73652 instances after 5.7 min
   Total         12707797       2924593           23.01%             0 /  0 /  0
   5_grt_before_repair: setup WNS -124.0 ps, TNS -1833.5 ps, hold WNS -48.1 ps
   5_grt: setup WNS -43.9 ps, TNS -95.1 ps, hold WNS -61.8 ps
   BAND south 40.1 um, M4: 628 wires on 834 tracks (75.3%)
   BAND south 40.1 um, M6: 341 wires on 626 tracks (54.5%)
   BAND north 40.1 um, M4: 580 wires on 834 tracks (69.5%)
   BAND north 40.1 um, M6: 348 wires on 626 tracks (55.6%)

After the tree, the densest 10 um bin holds 63% of its area (at (230,
130) um), against 80% for the placed spot of run 13. The global route has
no overflow. Setup improved from -56.4 to -43.9 ps; the worst path is
still ``m_axis_tready`` to the output clock gate's enable, whose setup
time is 76.9 ps with the enable's slew at 83.7 ps, and the next two paths
in the report stand at -21.1 and -20.1 ps.

Hold got worse, from -21.9 to -61.8 ps at FF, on the same paths as
before: the link inputs of ``u_port_xp`` straight from the top's ports.
The top's registers, whose mean arrival times those inputs, stand at
565.2 ps at FF as in run 13 (562.8 ps), but the partitions' clock pins
moved from 437.6 to 479.9 ps. Their branch is mostly long wire along the
spine, so its delay at FF follows the route, while the top's registers
behind their chain of delay buffers do not; the two are matched at SS
only. The branch wants its delay at FF balanced too (or a margin that
covers the spread), which is a change to ``flow/are_top/clock.tcl`` for
the next run.

Run 15's global route is the start of the next detailed route, which has
not been run: at about four hours, it did not fit the time left before
this record was written.
