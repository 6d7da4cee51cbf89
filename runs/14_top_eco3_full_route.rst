================================================================
Run 21: the third repair round routed from no wires
================================================================

Runs 19 and 20 routed the third repair round on the second round's
routed database and kept most of its wires; none of those routes
finished (``runs/12_top_eco3.rst``, ``runs/13_top_eco3_route.rst``).
The router's first iteration rewrote the whole top in every one of them
(about 59,000 markers), the kept nets had no guides and one of them
stopped the router with DRT-1231, and the markers that stayed lay in the
crossbar core. Run 16, the main flow's route of every net from a global
route, had come down to 52 markers at its tenth iteration and was still
falling. This run routes the round's netlist the same way, from no
wires, and mends on the way a fault of the round's hold repair that its
first global route showed.

The round's FF hold repair and setup at SS
==========================================

The first global route of this run (``flow/are_top/eco3_grt.tcl`` on
run 19's sessions, ``build/are_top/reports/5_eco3_grt.timing.rpt`` as it
was then) read setup at SS on global-route parasitics at -123.7 ps
(TNS -1,556.1 ps), where run 19's SS session had left -42.7 ps. The worst
path, ``u_local_port.output_read[1]`` to ``m_axis_tdata[226]``, passed
two hold buffers next to its endpoint:

.. code-block:: text

   1.3   35.5   85.3 2102.0 v hold17012/Y (HB4xp67_ASAP7_75t_L)
   2.3   55.1   83.4 2210.1 ^ hold17013/Y (HB4xp67_ASAP7_75t_L)
                     -123.7   slack (VIOLATED)

The round's functional session at FF (``eco3_func_ff.tcl``) comes after
the SS session and loaded FF alone, where setup read +211.5 ps, so its
hold repair (389 buffers) could not see what it cost at SS. The sessions
load one corner each because sign-off times one corner at a time, and a
two-corner session mixes the corners' latencies of generated clocks; the
functional mode has none. So ``eco_corner.tcl`` now takes a second
corner on request (``ECO_SECOND_CORNER``), and the FF session loads SS
too. The route was stopped in its track assignment and the round made
again from its first session (``build/are_top/logs/5_eco3_*.log``):

.. code-block:: text

   session          before (ps)                  after (ps)                      cells
   func SS          setup -64.7, hold            setup -42.7, hold 10.3          as run 19
   func FF + SS     setup -13.2, hold -4.8       setup -13.2 (TNS -39.1),        57 link delay cells to RVT
                                                 hold 10.0                       (run 19: 164), 248 hold
                                                                                 buffers (run 19: 389)
   shift SS         hold -160.4                  hold 12.1                       17 hold buffers
   shift FF         hold -51.1                   hold 12.0                       96 hold buffers

The FF session's setup figure is the worse of its two corners, so SS;
it reads -13.2 ps where the SS session's last report read -42.7 ps on
the same path (``m_axis_tready`` to the stream output's clock gate), whose
changed cells had not yet been legalised in that report.

Spread and global route
=======================

``eco3_grt.tcl`` takes the last session's database
(``5_eco3_shift_ff.odb``), drops the wires of all 79,460 signal nets,
and measures cell area by 10 um bin against each bin's free row area
(rows less the keep-out):

.. code-block:: text

   eco3_grt: before the spread: 74932 cells, 18.9% of the rows; crossbar core
     window 17260 cells, 53.4%; 127 bins over 50%; densest (290, 210) um 67%,
     (280, 210) um 67%, (230, 210) um 66%
   eco3_grt: 56057 cells in 225 bins over 40% take 1 site of padding on each side
   eco3_grt: detailed placement moved 21950 cells, 0.31 um on average, 3.24 um at most
   eco3_grt: after the spread: ... crossbar core window 17253 cells, 53.4%;
     125 bins over 50%; densest (280, 210) um 66%, (290, 210) um 66%, (230, 210) um 65%

The dense region is wider than the crossbar core window: 225 bins hold
more than 40% and 127 more than 50%, and the densest lie at y = 210 um,
the spine's north edge under the north partitions' inner pins. The padding leaves a site between neighbouring cells in those
bins, so that their pins are not packed against each other; it does not
lower a bin's utilisation (the cells stay in their bins), and the
utilisation of the window is unchanged at 53.4%. Lowering it needs a new
global placement, which the repair rounds' netlist does not have.

The global route of every net, on the main flow's layer settings, has
no overflow on any layer (``build/are_top/logs/5_eco3_grt.log``):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1496196        472127           31.56%             0 /  0 /  0
   M3             2414555        575110           23.82%             0 /  0 /  0
   M4             2484119        831920           33.49%             0 /  0 /  0
   M5             2433509        444754           18.28%             0 /  0 /  0
   M6             1804215        441517           24.47%             0 /  0 /  0
   M7             2036960        207735           10.20%             0 /  0 /  0
   Total         12669554       2973163           23.47%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1938479 um

against run 15's 1,892,709 um and 23.01% (run 16's global route). On
global-route parasitics at SS, setup reads -41.5 ps (TNS -116.0 ps) and
hold +2.5 ps. The worst setup paths end at link outputs
(``link_zp_rx_credit`` -41.5 ps, ``link_zp_tx_valid`` -34.7 ps,
``link_zn_*`` about -13 ps), from the core reset synchroniser through a
chain of ten wire buffers along the spine to an AND2x6 ahead of the
port's buffer, then at ``m_axis_tdata`` (-6.3 ps at worst) and the
stream output's clock gate enable (-2.4 ps).

Detailed route
==============

``eco3_route.tcl`` puts fill of every flavour in, checks that every net
of two pins or more has guides, and routes every net (12 threads, at
most 16 iterations; ``build/are_top/logs/5_eco3.log``), with run 16's
route of the main flow for comparison:

.. code-block:: text

   iteration   run 21 markers   minutes   run 16 markers
   0                  56,992       26.9           47,949
   1                  21,240       34.7           22,331
   2                  20,068       28.6           21,776
   3                   1,989       16.3            2,605
   4                     670        7.4              918
   5                     344        6.1              389
   6                     118        5.0              230
   7                      64        3.4              171
   8                      47       15.2              144
   9                      41        8.2              130
   10                     40        7.3               52
   11                     40        6.6                -
   12                      5       21.2                -
   13                      5        3.1                -
   14                      1        6.0                -
   15                      1        0.5                -
   16                      1        3.6                -

   eco3_route: detailed route done after 201.7 min
   Total wire length = 1728082 um.
   [INFO DRT-0267] cpu time = 26:33:48, elapsed time = 03:20:15, memory = 33894.02 (MB), peak = 40198.43 (MB)

Iteration 4's markers (``5_eco3_drc.rpt-4.rpt``, 670) lay in the
crossbar core: 193 in the 20 um square at (240, 140) um, 120 at
(220, 160), 107 at (220, 140) and 71 at (200, 180), then 66 at
(340, 160) beside the keep-out's west edge; by layer M2 246, M4 171, M3
154. The router's "stubborn tiles" iterations (12, 14, 16) took the
count from 40 to 5 and to 1. The one marker left is an M4 spacing
between ``VDD`` and the clock net
``clknet_0_u_xbar.g_source[3].u_source.g_entry[1].entry_clk`` at
(235.71, 150.40) um, in the crossbar core.

Every route of the repair rounds that kept wires (runs 18 to 20) ended
unfinished or with hundreds of markers; the route of every net from a
fresh global route came to one.

Timing after the route
======================

The route was extracted (``eco_extract.tcl``) and the clock gate swap
session (``eco3_vt.tcl``, SS and FF loaded) read, on the extracted wires
(``build/are_top/reports/5_eco3_vt_before.timing.rpt``):

.. code-block:: text

   5_eco3_vt_before: setup WNS -78.5 ps, TNS -845.0 ps, hold WNS -5.9 ps
   eco3_vt: 0 clock gates swapped

Setup misses at SS on the stream output's data registers
(``m_axis_tdata[244]`` -78.5 ps, then ``[199]``, ``[102]``, ``[198]``
about -60 ps). The worst path starts at ``u_local_port.output_read[0]``,
an SDFHx1 whose QN drives 24.2 fF at a 316.6 ps slew into ``tree_2470``;
the select fans out through ``tree_2512`` (118.1 fF, 205.4 ps slew) and
``tree_2504`` (221.5 ps to its output) to the read multiplexer, and two
hold buffers of the FF session stand next to the endpoint
(``hold16970`` 81.9 ps and ``hold16971`` 71.6 ps). The FF session placed them
with SS loaded, on the second round's extracted wires and placement
estimates for the nets it changed, and its hold repair does not take a
path below zero setup; the route of every net then left this path at
-78.5 ps. The select's nets themselves extract within 15% of the second
round's wires (``tree_2512_net`` 99.6 fF against 97.7 fF, the flop's QN
net ``_001271_`` 21.3 fF against 18.7 fF), so where the 78.5 ps came from
is not yet found. Hold misses at FF by 5.9 ps at most, at
``u_xbar.entry_flit[2577]`` and ``[2573]`` and ``[873]``.

Final database and whole sign-off run
=====================================

``make eco3-are_top`` extracted the route and ran ``eco3_vt.tcl`` (no
clock gate swapped: no gate's enable missed setup in a way that its LVT
twin mended within the hold and setup floors), and ``final.tcl`` read
``5_eco3_vt.odb`` (``final: 74934 placed cells without fill, decaps,
taps and partitions``, 353,012 instances with fill; four scan chains of
3,652 to 3,653 flops). The GDS merged run 10's partition GDS. The routed
picture is ``runs/are_top_routed.png``.

``signoff run signoff/are_top.toml`` ran whole on it (``signoff`` 1.6d;
its first start through ``make signoff-are_top`` stopped at once, since a
``make`` of the picture beside it rewrote the same content stamps, and it
was started again by hand). Check by check:

.. code-block:: text

   PASS  lock, size, design, structure, bench, crossings, equiv, coverage,
         grid, gatesim, macros, power, parasitics, corners, ir, rtl
   N/A   frozen, rebuilt, antenna
   routing  passes; failed only on its stale pending row (removed)
   lvs      passes; failed only on its stale pending row (removed)
   FAIL  placement  taps: 37.368 um (at most 30), from dest_flit[601] at
                    (237.546, 208.17) um; 187 cells are too far
   OPEN  electrical slew: 209 pins over 320 ps at SS, 12 at TT, 14 at FF,
                    worst _083342_/A 648.3 ps (SS)
   OPEN  slack      setup -78.5 ps (func, SS; output_read[0] to
                    m_axis_tdata[244], 29 endpoints, TNS -853.5 ps); hold
                    -5.9 ps (func and shift, FF; spine_flit[17] to
                    entry_flit[2577], 8 endpoints); shift hold at SS met
   FAIL  drc        only M4.W.3 (332 markers on the register files' supply
                    pins, the tool row; scripts/drc_blackbox_pins.py passes
                    on all 332); M4.S.1, M4.S.2, M5.S.2 and V4.S.1-2-3 pass
                    and failed only on their stale pending rows (removed)
   PASS  clocks     clock pin slew 58.6 ps at TT (at most 60), port skew
                    186.98 ps
   PASS  exceptions, constrained, sdc, mutants, levels, goals
   OPEN  record     no row for are_top in runs/signoff.csv

   SIGNOFF FAIL are_top (not signed off): 23 passed; failed: placement,
   routing, drc, lvs; open: slack, electrical, record

Routing and LVS, which run 18 failed with 232 markers and 55 shorts, now
pass, and so do the four DRC spacing rules beside those markers. The
signoff figure ``router_violations`` reads 0; the router's own last
count, one M4 spacing marker between ``VDD`` and a clock net, is not
among sign-off's routing findings. Static drop of the top's grid is
1.73% on VDD and 1.63% on VSS at 213.4 mW, as in run 18. After the pending
rows of routing, LVS and the four spacing rules were removed and a row
for the taps was added, ``signoff run --only placement`` read the taps
item as open under that row.

The project's own checks on run 21's netlists (``build/checks_run21``)
pass: SLVT share 0.00%, four-state reset, scan shift (52 chains, longest
3,653 flops) and MBIST on the flat netlist. Flat timing
(``scripts/flat_timing.tcl``, every boundary net joined) fails:

.. code-block:: text

   flat-timing: mode   corner  setup WNS    setup TNS   hold WNS     hold TNS  inside partitions (ps)
   flat-timing: func   SS      -78.53       -858.1      -6.92        -56.1       0.62      19.29
   flat-timing: func   FF      217.84          0.0      -8.92       -290.4     393.62       0.94
   flat-timing: shift  SS      542.71          0.0      -9.23        -68.6    8889.62      19.29
   flat-timing: shift  FF      836.66          0.0     -11.26       -557.8    9282.61       0.94

against run 18's func setup -64.7 ps, hold -41.4 ps at FF and shift hold
-196.5 ps at SS and -88.5 ps at FF. A first start of the check beside the
sign-off run read that run's folder while sign-off emptied and rewrote
it, and its figures were run 18's; the figures above are from a second
start after the parasitics were written.

What is left, and where it comes from
=====================================

- Setup at SS on ``m_axis_tdata``: the read select of the stream output
  (``u_local_port.output_read[0]`` and ``[1]``, SDFHx1 flops) drives
  trees of 16-load buffers (``tree_2470``, ``tree_2512``, ``tree_2504``)
  to the read multiplexer, and the FF session's hold buffers stand at
  the data inputs of the output registers. The fix belongs in the RTL
  (the select register copied for each group of output lanes), where the
  ``m_axis_tready`` clock gate enable also waits for a change.
- Hold at FF, 8 ``entry_flit`` endpoints at -5.9 ps at most, and slew on
  209 pins: both after a route of every net, which the repair sessions
  had estimated on the second round's wires. A repair session on run
  21's extracted wires, with its changes routed as an ECO, is the next
  step.
- The taps: ``eco3_grt.tcl`` now holds every tap and row end cap FIRM
  before its padded detailed placement and stops if one moved. With
  padding on every cell, detailed placement moved 1,543 of 6,852 taps
  without the hold and none with it. No route has used this yet.
