=================================================================
Run 23: the fourth round routed, and a fifth round's edit session
=================================================================

Run 22 (``15_top_eco4.rst``) made the fourth repair round's edits on run
21's routed database and routed every net globally again
(``eco4_grt.tcl``); its detailed route of every net was stopped in its
second iteration. Run 23 is that route run to its end, the final stage,
the GDS, and a whole sign-off run of the top, at flow commit ``d4db9f0``
(the fourth round's stages as of ``7d17c06``) and RTL ``f642903``.
Run 24 is the edit session of a fifth round on run 23's route.

The route
=========

``route_all.tcl`` (12 threads, at most 16 iterations;
``build/are_top/logs/5_eco4.log``), with run 21's route of the third
round for comparison:

.. code-block:: text

   iteration   run 23 markers   minutes   run 21 markers
   0                  56,083       29.5           56,992
   1                  21,705       44.8           21,240
   2                  20,431       34.5           20,068
   3                   2,180       21.8            1,989
   4                     553        9.2              670
   5                     238        5.0              344
   6                     108        4.1              118
   7                      68        4.7               64
   8                      63       13.4               47
   9                      62        5.4               41
   10                     54        5.5               40
   11                     54        5.7               40
   12                      7       17.5                5
   13                      0        0.3                5
   14                      -          -                1

   route_all: detailed route done after 202.8 min
   Total wire length = 1727191 um.
   [INFO DRT-0267] cpu time = 28:37:47, elapsed time = 03:21:23, memory = 33623.23 (MB), peak = 39997.93 (MB)

The router came to no marker at its fourteenth iteration, where run 21's
stopped at one. The final stage counts 75,770 placed cells without fill,
decaps, taps and the partitions, and 354,161 instances with them
(run 21: 74,934 and 353,012).

Sign-off
========

``signoff run signoff/are_top.toml -j 8`` on the final database and GDS
(``build/signoff/are_top``; a landing-check run shared the machine for
27 minutes of it):

.. code-block:: text

   PASS  placement, lvs, ir, routing, grid, power, parasitics, corners,
         constrained, sdc, exceptions, levels, goals, design, structure,
         bench, crossings, equiv, coverage, gatesim, macros, rtl, mutants,
         size, lock (24 passed)
   FAIL  placement    fail pending/taps: nothing fails under the pending row
                      are_top:placement:taps: remove the row
   FAIL  clocks       slew/func/TT and slew/shift/TT: 63.871 ps (at most 60),
                      u_xbar.g_source[2].u_source.spine_flit[231]$_DFF_P_/CLK;
                      2 of 14697 pins over
   OPEN  drc          rule/M4.W.3: 332 markers (the tool row)
   OPEN  slack        setup/func/SS -0.007354 ns, 4 endpoints;
                      output_setup/func/SS -0.027071 ns, 2 endpoints;
                      hold/func/FF -0.014764 ns, 89 endpoints;
                      hold/shift/FF -0.014764 ns, 124 endpoints
   OPEN  electrical   slew/func/SS 61 pins over (0.5795 ns worst),
                      TT 17, FF 5, and the same in mode shift
   OPEN  record
   SIGNOFF FAIL are_top (not signed off): 24 passed; failed: placement, clocks;
   open: drc, slack, electrical, record; not applicable: frozen, antenna,
   rebuilt, faults

What changed against run 21:

- **Routing and LVS** pass, as in run 21, and the DRC leaves only the
  same 332 M4.W.3 markers on the register files' supply pins (the tool
  row, tried again on this GDS). The whole run took 4,604 s.
- **Taps**: placement passes, and sign-off asked for the pending row
  to go (``nothing fails under the pending row are_top:placement:taps``).
  The fourth round's 188 taps leave no cell over 30 um from one.
- **Setup at SS**: -7.4 ps on 4 endpoints (``m_axis_tready`` to
  ``m_axis_tuser[3]``), where run 21 read -78.5 ps on 29; the
  fourth round's slew repair mended the read select's path, as its edit
  session had shown. Output setup: -27.1 ps on 2 endpoints,
  ``u_core_reset_sync.stage2`` to ``link_zp_rx_credit`` and
  ``link_zp_tx_valid`` (the global route of run 22 had read this
  endpoint at -105.1 ps).
- **Hold at FF**: -14.8 ps, 89 endpoints in mode ``func`` and 124 in
  ``shift`` (run 21: -5.9 ps on 8): ``spine_flit`` to ``entry_flit`` and
  ``entry_tag`` inside the crossbar, and link inputs of ``u_port_xp``.
  Shift hold at SS passes.
- **Clock pin slew at TT**: 63.9 ps on 2 spine registers'
  clock pins (``spine_flit[231]`` of source 2 worst), against 60 ps;
  run 21 read 58.6 ps at worst. The route laid the leaf nets' wires
  anew; no repair round sizes clock leaves on routed wires.
- **Slew**: 61 pins over 320 ps at SS, 17 at TT, 5 at FF (run 21: 209,
  12, 14); the worst is a scan input, ``u_xbar.entry_tag[280]/SI`` at
  579.5 ps, then gate inputs and flop outputs on long wires of the new
  route (``_061767_/A2`` 516.9 ps, ``u_xbar.entry_flit[3533]/QN``
  513.9 ps). The fourth round repaired slew on run 21's wires; this
  route laid other wires.

The clock feed of ``u_port_xp``
-------------------------------

The top's own stage timing (``make timing-are_top``, one corner a
session on the final database and SPEF) gives each partition's clock
pin its arrival and slew:

.. code-block:: text

   ARRIVAL func SS: u_port_xn/clk late 621.9 ps, slew 68.1 ps
   ARRIVAL func SS: u_port_xp/clk late 662.0 ps, slew 194.7 ps
   ARRIVAL func SS: u_port_yn/clk late 626.1 ps, slew 59.7 ps
   ARRIVAL func SS: u_port_yp/clk late 623.3 ps, slew 60.9 ps
   ARRIVAL func SS: u_port_zn/clk late 615.1 ps, slew 57.0 ps
   ARRIVAL func SS: u_port_zp/clk late 623.7 ps, slew 80.5 ps

Each partition's clock comes from one BUFx12f in the spine's outer row
(``port_clock_feed_*``). In the final DEF the other five feeds rise
from their buffer on M7 between 1.2 and 20.0 um of their pin's x
(``zn`` 1.2, ``yn`` and ``yp`` 3.9, ``xn`` 8.3, ``zp`` 20.0 um). The
feed of ``xp`` leaves its buffer at (95.9, 213.8) um on M2 and runs
32 um east on M2 and M3, rises on M7 at x = 144.3 um, and returns 49 um
west on M6 to the pin at (94.9, 302.0) um. M7 above the buffer is not full: at
y = 260 um, between x = 88 and 146 um, it holds 37 strap wires and five
signal wires. The M2 run makes the slow edge; the partition's view then
asks more hold at its link inputs (library hold time 115.8 ps at FF on
``link_rx_flit[155]`` against the clock's 453.5 ps arrival), and the
link inputs of ``xp`` are among the hold misses. The fifth round routes
the net again (below); why the router took that path has not been
found.

Bands beside the keep-out
-------------------------

``scripts/band_wires.py`` (``make bands-are_top``) counts, on the final
DEF, the routed tracks that signal wires take across the keep-out's
x range in the bands above and below it:

.. code-block:: text

   BAND south 40.1 um, M4: 537 routed tracks of 835 (64.3%) at the worst cut line (x = 344.0 um), 309 (37.0%) at the median one
   BAND south 40.1 um, M6: 349 routed tracks of 626 (55.8%) at the worst cut line (x = 344.0 um), 194 (31.0%) at the median one
   BAND north 40.1 um, M4: 534 routed tracks of 835 (64.0%) at the worst cut line (x = 346.0 um), 288 (34.5%) at the median one
   BAND north 40.1 um, M6: 356 routed tracks of 626 (56.9%) at the worst cut line (x = 344.0 um), 204 (32.6%) at the median one

The worst cut line is the keep-out's west edge, where the spine's own
wires end and turn; across the keep-out's middle about a third of the
tracks are used. The global route's figures (75.3% and 69.5% on M4 in
run 15) count guides, which span whole routing cells. The plan's 50%
stands as written and is not met at the keep-out's edge.

Own checks on the final netlists
================================

``scripts/run_checks.sh`` on ``build/are_top/6_final.v`` and the
partition's sign-off netlist: SLVT share, four-state reset, scan shift
and MBIST on the flat netlist pass (4 of 4;
``build/checks_run23/logs``).

Flat timing (``scripts/flat_timing.tcl`` on sign-off's netlists and
SPEF of both levels, every boundary net joined):

.. code-block:: text

   flat-timing: mode   corner  setup WNS    setup TNS   hold WNS     hold TNS  inside partitions (ps)  drivers not annotated
   flat-timing:                                                             setup WNS   hold WNS   fully partly
   flat-timing: func   SS      -54.51       -107.7      -8.07         -8.1      -1.85      14.16   2021      0   370 s
   flat-timing: func   FF      193.07          0.0     -32.61      -1878.3     389.29      -3.39   2021      0   358 s
   flat-timing: shift  SS      553.50          0.0     -11.19        -16.8    8887.15      14.16   2021      0   312 s
   flat-timing: shift  FF      849.40          0.0     -32.61      -2787.8    9278.29      -3.39   2021      0   329 s
   FLAT-TIMING FAIL

Every hold miss at FF in the flat report, and every miss inside a
partition, ends in ``u_port_xp``: ``cfg_steps`` and ``cfg_next`` into its
``steps`` and ``next`` registers (-32.6 ps), ``dest_flit[227]`` into
``in_flit[227]`` (-21.6 ps), its link inputs (-16.1 ps), and inside it
``xbar_out_flit`` into its register file and ``in_flit`` into
``stored_flit`` (-3.4 ps at FF; setup -1.9 ps at SS on ``link_slot[1]``
into a register file). The partition alone meets all of these (run
10), and so do the other five partitions here. Its clock pin sees the
slow edge of its feed: 194.7 ps of slew at SS and 190.8 ps at FF, where
the other five see 51 to 81 ps. The setup miss at SS is the core reset
synchronizer's path to ``link_zp_rx_credit`` (-54.5 ps flat, -27.1 ps at
sign-off's top run, whose port budget starts from another register);
run 21 read flat setup -78.5 ps (the stream output, mended here) and
hold -8.9 ps at FF.

Run 24: the fifth round's edit session
======================================

``make eco5-are_top`` (``flow/are_top/eco5.tcl``) extracts run 23's
route (``5_eco4.spef``) and repairs on those wires in mode ``func`` with
SS and FF loaded, with small margins, so that the patch stays small
(``build/are_top/logs/5_eco5_edit.log``):

.. code-block:: text

   5_eco5_before: setup WNS -33.5 ps, TNS -65.2 ps, hold WNS -14.8 ps
   eco5: 5 setup and 119 hold endpoints violated
   eco5: 61 pins over their slew limit
   [INFO RSZ-0034] Found 59 slew violations.
   [INFO RSZ-0039] Resized 5 instances.
   [INFO RSZ-0038] Inserted 50 buffers in 54 nets.
   5_eco5_design: setup WNS -33.5 ps, TNS -65.2 ps, hold WNS -14.8 ps
   5_eco5_setup: setup WNS 12.7 ps, TNS 0.0 ps, hold WNS -9.4 ps
   [INFO RSZ-0032] Inserted 30 hold buffers.
   5_eco5_repaired: setup WNS 12.7 ps, TNS 0.0 ps, hold WNS -9.4 ps
   eco5: 113 new, resized or moved cells; 121 changed nets and 1939 nets beside them to route again
   eco_feed_guides: port_clock_feed_xp_net rises on M7 between x = 95.190 and 97.470 um (free 95.378 to 97.294 um)
   eco5: written after 4.7 min

The hold that is left is at the link inputs of ``u_port_xp``
(``link_xp_rx_flit[155]`` at -9.4 ps), whose nets the session keeps from
repair; they sit behind the late clock feed, which the session routes
again but cannot time until it is routed. The session's incremental
global route reported no congestion. It gave the ``xp`` feed the same
guide along M2 as before (33 um in the spine's outer row, then up at
x = 132 to 144 um), so the session replaces that net's guides
(``flow/are_top/eco_feed.tcl``) by the shape the other feeds took: up
from the driver's routing cell to M6, along M6 to the nearest M7 column
clear of the supply straps (free between x = 95.378 and 97.294 um, right
above the driver), up M7 to the pin's row and along M6 to the pin on
M5.

Its route (``eco_route.tcl``, 12 threads, every other wire kept;
``build/are_top/logs/5_eco5.run24.log``) took up 2,164 nets and ended
its first iteration with many markers:

.. code-block:: text

   eco_route: 2164 nets to route after 0 min
   [INFO DRT-0199]   Number of violations = 37580.
   [INFO DRT-0267] cpu time = 06:28:34, elapsed time = 00:36:40, memory = 33869.27 (MB), peak = 37647.73 (MB)

It was stopped at the start of its second iteration, since the session
had to end: it had not converged, and it has no database. Routes that
keep every other wire have now failed to converge or been stopped five
times (runs 18 to 20, 22 and 24), at 2,000 to 10,000 nets; their first
iterations end with about ten markers for each net routed. The final
stage still reads the fourth round.

Next
====

- Find why the routes that keep wires make so many markers (the
  first iteration's marker report of a small patch, by rule and by
  net: kept wires against new ones, or the fill placed again), or
  route the fifth round's nets another way; then put the round on the
  final stage's path, run sign-off, and read the ``xp`` feed's route and
  its slew at the pin.
- Hold in mode ``shift`` at FF (124 endpoints against 89 in ``func``) has
  no session of its own in the fifth round yet.
