==========================================================================
Run 18: a second repair round on the routed top, flat timing, peak and IR
==========================================================================

Run 17 left the top routed with an ECO round and its misses on pending
rows (``runs/09_top_eco.rst``). This record covers the partition's run
made again under the new lock, the fault in the flat timing check, the
measured peak workload, and a second repair round on the routed top
(``make eco2-are_top``) with its route in a session of its own.

The partition under the new lock
================================

The specification's limits gained a goal on ``die_area_um2`` at RTL
freeze (14,500 um2 for the partition, 171,500 um2 for the top). The
partition's whole run was made again on run 10's database
(``signoff run signoff/are_port.toml -j 5 --out build/signoff/are_port_whole``):

.. code-block:: text

   SIGNOFF PASS are_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``goals`` now passes at 14,488.9 um2 (168.750 by 85.860 um); the top's
outline is 170,849.8 um2. The other figures equal run 10's.

Flat timing
===========

Run 17's flat check reported ``Found 7449 partially unannotated
drivers`` and a hold miss of -86.8 ps at SS from the partitions' output
registers to the spine, which the top's own run did not see. One path
in both analyses, mode func at SS:

.. code-block:: text

   u_port_zp/xbar_out_flit[219] to u_xbar.g_source[4].u_source.spine_flit[219]/D
                                   flat (run 17)        top with the partition's view
   partition pin / output5650/Y    927.6 (26.1 ps)      994.9 (30.9 fF, 153.9 ps slew)
   top wire to the spine D         0.0 ps               59.2 ps
   arrival at D                    927.6                1054.1
   hold slack                      -86.8                +41.5

OpenSTA keys a parasitic network by the net that the SPEF names, and
looks a driver's network up under the highest net of its flat net, which
is the top's. ``read_spef -path`` stored each partition's port networks
under the inner net, where nothing looked them up, and the top's network
had no partition node, so a partition's output driver saw its pin loads
alone and no wire. The clock feed into each partition had the mirror
fault (13.0 fF of top wire read, 21.7 fF joined). ``scripts/spef_stitch.py``
now joins each boundary net of the top with the partition's port net at
the pin, under the top's net name, and the check reads it last and fails
if any boundary driver stays unannotated. On run 17's files:

.. code-block:: text

                   before (run 17)                    after
   func SS         setup -71.48  hold -86.82          setup -71.50  hold -26.62
   func FF         setup 204.45  hold -39.50          setup 181.44  hold -38.48
   shift SS        setup 510.43  hold -228.01         setup 539.53  hold -228.01
   shift FF        setup 815.58  hold -127.96         setup 841.55  hold -127.96
   partly annotated drivers   7449                    0

The path above reads 62.7 ps of wire flat after the fix (59.2 ps in the
top's run) and +33.9 ps of slack. The worst flat hold is now on the link
inputs into the partitions (-38.5 ps at FF), where the top with the
partition's fast view reads -22.9 ps. The view's hold arc at the
partition's ``clk`` is 141.5 ps against 159.9 ps flat (193.6 ps of clock
inside at the late derate, 8 ps of hold uncertainty, less 46.4 ps of data
at the early derate, plus 4.7 ps of hold). The top applies the 8 ps
itself at the pin. For the rest, a model written in a session on the
partition alone at FF, with the clock's early derate raised
to 1.05 has the same arc, 138.4 and 141.5 ps, as the view: the model does
not follow the derates, and holds the inner clock and data at about their
nominal delays (184 and 49 ps), about 10 ps short of the derated figure.
The check fails
on a malformed partition SPEF line, on a boundary net missing from the
top's SPEF, and on a joined net removed (logs kept with the run).

Peak workload
=============

``scripts/peak_activity.py`` runs the workload test on the RTL with a
monitor bound into the lanes, the macros and the links, in exactly
sign-off's power window (382.2 to 2,599.7 ns, 1,994 clock edges):

.. code-block:: text

   port  lanes 0-3  read, each macro  write, each macro  link in  link out
   xp    1.000      0.500             0.482              0.480    0.541
   xn    0.997      0.498             0.482              0.480    0.540
   yp    1.000      0.500             0.482              0.480    0.536
   yn    1.000      0.500             0.482              0.480    0.539
   zp    1.000      0.500             0.482              0.480    0.531
   zn    1.000      0.500             0.482              0.480    0.534
   PEAK_RATIO 1.0012

With 4 lanes a partition takes at most half a flit a cycle, so 0.5 is
the ceiling of the macro reads and of the link data. The macros count a
fixed 3.0 mW each, so only the logic's dynamic power scales with the
lanes' busy fraction (the lowest, 0.9975); the clock tree and leakage do
not. The ratio is 1.0011 for the partition and 1.0012 for the top, and
``scripts/ir_peak.py`` now takes it from the script's output file and
fails without it (VDD 2.875%, VSS 2.780% on run 17, against 2.871% and
2.777% at an assumed 1.0).

Second repair round
===================

``make eco2-are_top`` works on run 17's routed database in three
sessions. ``eco_extract.tcl`` writes its SPEF, ``eco2_shift.tcl`` repairs
hold in mode shift on it, and ``eco2.tcl`` makes the functional edits;
both edit sessions open the global router before their first edit, so
that only the nets they change get new guides. The route then runs in a
session of its own with no timing loaded (``eco_route.tcl``).

.. code-block:: text

   5_eco2_shift_before: setup WNS 562.7 ps, TNS 0.0 ps, hold WNS -228.0 ps
   5_eco2_shift_repaired: setup WNS 562.7 ps, TNS 0.0 ps, hold WNS -33.5 ps
   5_eco2_before: setup WNS -71.5 ps, TNS -789.7 ps, hold WNS -28.9 ps
   eco2: 7 keep-out obstructions take the minimum width for spacing
   port_buffers: 3504 buffers, 1752 south and 1752 north
   eco2: clock leaf 3 for u_xbar.g_source\[2\].u_source.spine_flit\[105\]$_DFF_P_/CLK at 186.4 ps
   eco2: repeater 1 at 245.2, 186.2 um takes 4 loads of tree_2470/Y (90 um spread)
   5_eco2_slew: setup WNS -71.5 ps, TNS -490.0 ps, hold WNS 3.6 ps
   5_eco2_repaired: setup WNS -33.7 ps, TNS -33.7 ps, hold WNS 3.6 ps
   eco_route: 8509 nets to route after 0 min

The shift round was meant to add delay on the data pins where the core,
APB and TAP trees meet in mode shift. Its log shows that it changed
nothing: ``repair_timing`` resized no cell and added no buffer, and its
session still read hold at -33.5 ps after it, where it had read -228.0 ps
before. On a routed database ``repair_timing`` takes the router's wires as
its parasitics source and estimates every net again, which dropped the
extracted wires that the session had read; the estimate saw no miss beyond
the link inputs, which the round may not touch. The same holds for the
functional session's figures below, which are estimates and not the
extracted wires' timing. The third round (``eco3.tcl``) repairs with the
database read as not routed, so that the extracted wires stay.
``tree_2470`` drove 16 loads spread over 90 um,
so its loads are split into four groups, each behind a repeater at the
group's centre. The three clock pins over 70 ps at SS on long branch
wires get a leaf buffer beside them. The keep-out's routing obstructions
held no metal, but at their 40 um width the router spaced wires from them
as from wide metal, which left net1822's marker through runs 16 and 17;
they now take the layer's minimum width for spacing, so that wires stay
outside the keep-out at the minimum space. In the session's estimate the
setup repair took ``cfg_steps`` from -71.5 ps to within -33.7 ps, the
``m_axis_tready`` clock-gate enable; sign-off read -64.7 ps on
``cfg_steps`` after the route (below).

Three faults were met on the way. The route of run 17 had reworked every
net; a trial on run 17's database with the guides of every routed net
cleared kept their wires, and the router reported 59 markers at a tenth
of its first iteration for 60 nets routed again, at 23 GB. The round's
first two routes, with the extraction in the shift session, read about
591,000 markers at a tenth of the first iteration, with the port buffers
and without, and with every net routed again: a check of one window
(330 to 400 um by 120 to 190 um) gave 72 markers on run 17's database and
67,392 on the same database after ``extract_parasitics`` in the session,
and still 72 after ``remove_fillers`` or an incremental global route alone.
The extraction now runs in a session of its own that never writes the
database. Third, the router stops with ``DRT-1231`` on a scan enable pin
whose net it keeps and later rips up (``u_xbar.entry_flit[3933]`` in
iteration 0, ``u_xbar.entry_flit[2763]`` in iteration 2); the stage's
rounds add each such pin to ``5_eco2.reroute``, whose nets lose their
wires in the next round.

The route of run 18
===================

The route session reads run 18's edited database, keeps the wires of the
nets with no new guide, and routes the changed nets with 12 threads, with
``5_eco2.reroute`` naming the scan enable pins at which an earlier round
stopped (``DRT-1231``). Three routes were made:

.. code-block:: text

   iteration   first (stopped for memory)   second           third
   0            18,323  21.9 min             18,323  23.0     18,336  24.5
   1             2,356  22.6                  2,356  23.8      2,367  24.4
   2             1,598  10.6                  1,598  10.5      1,635  11.4
   3               756   9.0                    756   9.6        792  10.7
   4               702 at 30%, stopped          619   7.6        619   9.1
   5                                            538   7.7
   6                                            508   8.2
   7                                            475   8.4
   8                                            457   8.4
   9                                            454   8.2
   10                                           DRT-1231 at 20%
   session                                      1 h 59.8 min     1 h 22.6 min
   peak resident                                43.0 GB          42.0 GB

The first route was stopped by the kernel for memory in its fourth
iteration, beside a trial of the landing checks. The second ran alone,
with the make rule's bound of 20 iterations; its markers fell by 3 to 8%
an iteration from the fifth on, and it stopped in the eleventh with
``DRT-1231`` at ``u_local_port.g_output[6].entry_data[64]``'s scan enable
pin, which wrote no database. The third added that pin to
``5_eco2.reroute`` and was bounded by hand at 4 (``ROUTE_END_ITER=4``,
iterations 0 to 4), so that the final stage, the GDS and a whole sign-off
run fit the working session; it wrote ``5_eco2.odb`` with 619 markers in
the router's own count.

Sign-off of run 18
==================

The final stage, the GDS and a whole sign-off run were made on the third
route's database (``signoff run signoff/are_top.toml -j 8``, 60 minutes):

.. code-block:: text

   SIGNOFF FAIL are_top (not signed off): 23 passed; failed: drc, lvs, clocks;
   open: routing, slack, electrical, record

                       run 17                          run 18
   setup, func SS      -71.5 ps, 26 endpoints          -64.7 ps, 13 (cfg_steps)
   hold, func FF       -23.9 ps, 352 endpoints         -41.4 ps, 4
   hold, func SS       -15.7 ps                        -19.7 ps, 1
   hold, shift SS      -228.0 ps                       -155.1 ps, 4
   hold, shift FF      -128.0 ps                       -90.2 ps, 6
   clock pin slew TT   179.7 ps on 3 pins              55.8 ps, none over
   slew over 320 ps    19 pins at SS                   9 pins at SS
   port_buffers        3,504 ports unbuffered          pass
   routing             1 marker                        232 markers, 96 shorts
   lvs                 clean                           55 shorts
   drc                 M4.W.3 (376)                    M4.W.3 (332), M4.S.1 6,
                                                       M4.S.2 8, M5.S.2 2, V4.S 3
   power               212.7 mW                        213.4 mW
   ir, VDD and VSS     1.73%, 1.63%                    1.73%, 1.63%

``clocks`` fails only because its pending row names nothing that fails
any more; the row is removed. The link inputs meet hold at both corners
behind their delay cells, and every register's clock pin is under 60 ps
at TT. The route's markers lie in the crossbar core (199 of the 232
between x 195 and 255 um and y 120 and 195 um); the router's own report
named 619, of which 179 M1 and 205 M2 spacing markers lie between kept
wires of the APB, TAP and root delay chains and the supply rails, which
sign-off's check on the final database does not find. The hold misses
are new paths: ``spine_flit[105]``, whose clock pin took a leaf buffer in
this round, and the first flops of scan chains 48 to 50, whose scan
inputs reach them with no delay cell (-155.1 ps at SS), which the shift
session's estimate did not see. The slew misses are the inputs of
``tree_2460`` and ``tree_2459`` and of three of this round's repeaters,
whose drivers still see long wires.

The project's own checks on the final netlists pass: SLVT share 0.00%,
four-state reset, scan shift through 52 chains (longest 3,653 flops) and
MBIST on the flat netlist; ``scripts/drc_blackbox_pins.py`` finds all 332
M4.W.3 markers on the supply pins of the 24 register file placements. The
workload's peak-to-workload ratio stays 1.0012 and ``scripts/ir_peak.py``
gives VDD 2.875% and VSS 2.780% at 1.25 times peak. Flat timing fails:

.. code-block:: text

   mode   corner  setup WNS  hold WNS   inside the partitions (setup, hold)
   func   SS        -64.70    -19.70     0.6, 19.6
   func   FF        181.86    -41.40     393.7, 1.05
   shift  SS        539.47    -11.29     8889.6, 37.75
   shift  FF        841.50     -5.03     9282.7, 1.05

The flat analysis reads the link inputs' hold at FF at -2.9 ps worst
(``link_xp_rx_flit[52]``), where the top's own run reads +11.9 ps with the
partition's fast view: the view leaves the 5% OCV inside the partition out
of its hold arc. The partition ``yp``'s outputs into the spine registers of
source 2 read -17.5 ps (``spine_flit[105]``, behind this round's clock leaf
buffer) to -2.0 ps flat, 12 paths in all among those the check lists.

What is left open
=================

* The route: run 18's was bounded by hand at five iterations and left
  232 markers. The third repair round (``make eco3-are_top``) routes
  again every net that a marker of this route names (415, 176 of them
  clock nets, most of them the delay chains' two-pin nets), every scan
  enable net (281), and its own changes, under the make rule's bound of
  20 iterations.
* Setup on ``cfg_steps`` (-64.7 ps) at its source, the hold misses above,
  and the nine slew pins; the third round repairs them on the extracted
  wires.
* The reviewer's findings E1 to E4 (``doc/design_review.rst``): E1 is met
  by sign-off's hold at FF on run 18, E2 waits for flat timing on a
  routed database with no markers, and E3 and E4 for an LVS without the
  route's shorts.
* The partition's views: write_timing_model leaves the 5% OCV inside the
  partition out of its arcs (about 10 ps of hold on the link inputs at
  FF).
* The clock structure of the top (partition pins on the inner edge, a
  trunk to the six pins) and the M4 band use beside the keep-out were not
  taken up in this run.
