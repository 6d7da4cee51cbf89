=================================================================
Run 16: the top routed to GDS and its first whole sign-off run
=================================================================

Detailed route
==============

Run 16 routed run 15's global route (``runs/07_top_hot_spot.rst``)
through ``make``, with 12 threads and the router's iterations bounded at
ten (``ARE_TOP_ROUTE_END_ITER`` in ``flow/are_top.mk``), so that the route
ends within a working session. Violations and minutes after each iteration
(``build/are_top/logs/5_route.log``), with run 14's for comparison:

.. code-block:: text

   iteration   run 16 violations   minutes   run 14 violations
   0                      47,949      26.8              48,822
   1                      22,331      35.4              22,146
   2                      21,776      26.1              21,723
   3                       2,605      16.5               3,790
   4                         918       6.8               1,976
   5                         389       4.4               1,433
   6                         230       4.4               1,186
   7                         171       3.8                 924
   8                         144       4.3                 793
   9                         130       5.1                 683
   10                         52       5.5                 381

   route: detailed route done after 142.5 min
   Total wire length = 1721819 um.  Total number of vias = 1363715.
   [INFO DRT-0267] ... elapsed time = 02:19:34, memory = 30031.54 (MB), peak = 38367.80 (MB)

The first three iterations ran as in run 14; from the fourth on, with the
buffers of the crowded spot moved apart, each iteration left half to a
quarter of run 14's violations in a third to a half of its time, and the
route ended at the bound with 52 markers after 142.5 minutes (run 14: 381
after ten iterations and 178 minutes). The router's last report
(``build/are_top/reports/5_route_drc.rpt``) lists 24 end-of-line
keep-out, 8 metal spacing, 7 end-of-line spacing, 7 cut spacing and 6
shorts, on M2 to M5 mostly; 44 of the 52 lie in the 20 um square (240 to
260, 140 to 160) um, the crowded spot of run 14, which is smaller now but
still there. A longer route, or the spot's buffers spread further, is the
next step; the ten-iteration bound was set before this run showed that
the route converges.

Final database and GDS
======================

``flow/are_top/final.tcl`` added fill, extracted the parasitics and traced
the scan chains (``final: 299330 instances with fill``; standard-cell area
99,764 um2, which OpenROAD reports as 59% utilization). The GDS merged the six
partitions' routed GDS of run 10 (``make gds-are_top``). The routed layout
is ``runs/are_top_routed.png``.

Whole sign-off run of the top
=============================

``make signoff-are_top`` ran ``signoff`` 1.6d whole on run 16 (both modes),
its log in ``build/signoff/are_top``. Check by check:

.. code-block:: text

   PASS  lock, bench, design, coverage
   N/A   rebuilt, frozen, antenna
   passed, but failed on a stale pending row (nothing failed under it):
         size, placement, equiv, grid, macros, gatesim, parasitics,
         corners, power, ir, rtl
   OPEN  structure    11 constant outputs, 16 unread inputs not listed
   OPEN  crossings    191 crossings with no [[crossing]] entry
   OPEN  electrical   slew: 490 pins over 320 ps at SS, worst
                      clone_1__100044_/A 612.7 ps; port_buffers: 3504
                      ports meet logic with no buffer between
   OPEN  slack        setup -54.1 ps (func, SS), hold -24.2 ps (func, FF),
                      hold -768.6 ps (shift, SS), output hold -608.4 ps
                      (shift, SS)
   OPEN  lvs          5 shorts, the router's
   OPEN  drc          M4.W.3 376 markers, M4.S.2 4, M5.S.2 2, V4.S and V5.S
                      1 each (352 of the die's 1,760 windows)
   OPEN  clocks       clock slew 94.8 ps at TT (60 ps), 16 pins; tck port
                      skew 790.5 ps at SS in shift mode (500 ps)
   OPEN  levels       no run of the partition's own read as judging its GDS
   FAIL  sdc          scan_out[50] has no output budget in mode func
   FAIL  goals        stale pending row
   OPEN  record       no row for are_top in runs/signoff.csv

   SIGNOFF FAIL are_top (not signed off): 7 passed; failed: gatesim, size,
   equiv, rtl, placement, macros, grid, power, ir, corners, parasitics, sdc,
   goals; open: structure, crossings, routing, drc, lvs, slack, clocks,
   electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

The checks that had never run on the top before (gatesim, equiv, rtl,
grid, macros, power, ir, parasitics, corners) all passed on their first
whole run: the routed netlist is equivalent to the synthesized netlist and
to the RTL, gate simulation passes, and the static drop of the top's own
grid, at the top's own 32.7 mW, is 0.66% on VDD against the top's limit
of 1.8%.

Structure and crossings were configuration: the top's sign-off
configuration listed no [[crossing]] and no [[allow]] entry. After the
run, ``signoff/are_top.toml`` gained them: the upper halves of PRDATA and
PWDATA (every register is 16 bits wide at most, and the ID register's
zeros there), two-stage synchronisers for the handshake and status
levels, the three reset synchronisers, the configuration registers and
the BIST fail flags as data qualified by a synchronised level, and the
scan-data crossings as ``other`` with their reason; and scan_out's
budget in mode func, which the functional SDC already sets. ``signoff run
--only structure,crossings`` then passed both (the scan entries are
printed as listed and not verified).

The spacing markers of drc are the router's. The 376 M4.W.3 markers (an
M4 shape whose vertical width is an even multiple of the minimum) are
not: at the points looked at, (499.2, 53.7), (140, 250), (420, 250) and
(100, 260) um, they lie inside the partitions ``u_port_zn``, ``u_port_xp``
and ``u_port_zp``, and the top has no M4 supply wires of its own. A count
of the partition's GDS by cell and shape finds 704 via arrays
``VIA_via4_5_216_96_2_1_250_58``, the grid's M4 to M5 vias, whose M4
shape is 0.216 by 0.096 um (four times the minimum width), the size of
the markers' edges (0.216 um apart at (499.2, 53.7) um); the cell has the
same shapes in the partition's GDS and in the top's. But a run of the deck
on the partition alone with another draw of windows (``signoff run
signoff/are_port.toml --only drc --seed 7``: PASS, 36 of 153 windows)
found no M4.W.3 marker, as run 10's whole run did not, so the via arrays
alone do not explain the top's markers. Their cause is open.

``levels`` wants a run of the partition's own that judged the GDS the top
merges. The partition's whole run of run 10 (``build/signoff/are_port``,
SIGNOFF PASS) read that GDS, and naming its report under the macro's
``report`` key did not change the verdict; the cause is not found yet.

Once the configuration and ``signoff/pending`` were brought up to date,
a second run over every check but bench, coverage and mutants (which CI
runs at every landing) and drc (whose GDS had not changed),
``build/signoff/are_top_confirm``, gave:

.. code-block:: text

   SIGNOFF FAIL are_top (not signed off): 18 passed; failed: goals; open: routing,
   lvs, slack, clocks, electrical, levels, record; not applicable: frozen, antenna,
   rebuilt, faults; not run: bench, coverage, mutants, drc

Every open check there stands on a pending row with this run's figure.
goals failed only because that run left out the bench whose figure it
judges (``this run measured no figure bench_adds_per_cycle``); in the
whole run, with the bench, its one item passed.

What is left, and why
=====================

Hold at FF on the link inputs. The worst path runs from
``link_xp_rx_flit[63]`` straight into ``u_port_xp``: no top-level cell
lies between the port and the partition's pin, the input delay is
taken at the mean arrival of the top's registers (548.6 ps at FF), and
the partition's clock pin stands at 423.2 ps with a hold time of 141.5 ps
in its view, so the path misses by 24.2 ps; 398 endpoints miss. The same
missing cell is what ``port_buffers`` counts (3,504 ports). An input
buffer at each link port, with hold delay where needed, is the repair for
both, in placement of the next run.

Slew. 490 pins at SS are over 320 ps, 121 of them the crossbar's spine
flops' D, SI and QN pins and 51 the destination flops': long nets across
the spine driven by x1 scan flops, which the repair on estimated
parasitics left alone. The worst, ``clone_1__100044_/A`` (612.7 ps), is
the test-mode select of the core clock's multiplexer, as in run 11. A
slew round on the routed database (resizing drivers, as the partition's
``flow/are_port/eco.tcl`` does) is the repair.

Shift mode. With ``test_mode`` at 1, every register runs on ``tck``, so
the synchronisers' first stages in the core domain, which the core
clock's tree delays by about 850 ps (its chain of root delay buffers, set
to match the partitions), time hold against the TAP and APB registers
that launch into them at about 190 ps: 51 endpoints miss, by up to
768.6 ps at SS. The APB read data misses its output hold by up to
608.4 ps for the same reason. These need hold delay or a shift-mode
constraint with its own proof; neither is in this run.

Setup. ``m_axis_tready`` to ``u_local_port.output_count[1]`` misses by
54.1 ps (44 endpoints), the same input that binds at global route.

Short circuits. LVS's five shorts are among the router's 52 markers.

The project's own checks
========================

On the final netlists of both levels (run 10's partition, run 16's top),
with ``CHECKS_DIR=build/checks_run16``:

.. code-block:: text

   slvt_share                   PASS     7 s
   four_state                   PASS    92 s
   scan_shift                   PASS   575 s
   mbist_netlist                PASS   851 s

Flat timing (``scripts/flat_timing.tcl``) of the top's final netlist and
SPEF with the six partitions' final netlists and SPEF, each mode and
corner in an sta session of its own:

.. code-block:: text

   flat-timing: mode   corner  setup WNS    setup TNS   hold WNS     hold TNS  inside partitions (ps)
   flat-timing:                                                             setup WNS   hold WNS
   flat-timing: func   SS      -40.59       -679.7     -85.43     -12661.0       0.62      28.81   280 s
   flat-timing: func   FF      207.63          0.0     -39.85     -10655.4     401.96       9.29   254 s
   flat-timing: shift  SS     1532.48          0.0    -768.59     -57952.5    8889.62      37.75   241 s
   flat-timing: shift  FF     1337.84          0.0    -471.03     -54056.4    9290.96       9.29   209 s
   FLAT-TIMING FAIL

Inside the partitions every mode and corner meets. At the top, flat
timing sees what the partition's views hide: hold at SS misses by up to
85.4 ps on paths from the partitions' output registers
(``u_port_zp/xbar_out_flit[219]``) to the crossbar's spine registers,
where sign-off on the views reads -1.3 ps. On the worst path the
partition's register is clocked at 817.0 ps and the spine register at
1,028.2 ps, 211 ps later, against 61.1 ps of clock-to-output and 48.6 ps
of wire and cells: the top's registers, set after the partition pins to
match the partitions' own trees, are later at SS than the partition's
view lets the top see. Setup at SS misses by 40.6 ps from the sequencer
register ``_100049_`` to ``cfg_next`` and ``cfg_steps``. The shift-mode
figures are sign-off's, the synchronisers' first stages above.

The static drop at 1.25 times peak power (``scripts/ir_peak.py``) adds the
partition's drop to the top's, each from its own sign-off run:

.. code-block:: text

   ir-peak: partition    30.01 mW on test=workload, VDD 0.568%  VSS 0.587% (run PASS, build/signoff/are_port/report.json)
   ir-peak: top          32.66 mW on test=workload, VDD 0.660%  VSS 0.606% (run FAIL, build/signoff/are_top/report.json)
   ir-peak: rail  partition      top      sum  at 1.25 x 1.000  limit
   ir-peak: VDD      0.568%   0.660%   1.228%        1.535%      3.0%
   ir-peak: VSS      0.587%   0.606%   1.193%        1.491%      3.0%
   IR-PEAK PASS

The top's figure is sign-off's analysis of the top's grid with the top's
own cells drawing current; the six partitions' current, about 180 mW,
reaches the bumps through the same M7 to M9 grid and is not in it, since
sign-off counts a hardened partition's power only as its Liberty states
it. The sum is therefore low by the drop that current makes in the top's
grid, which no run has measured yet.
