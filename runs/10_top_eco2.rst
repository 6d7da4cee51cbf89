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

The shift round's hold repair adds delay on the data pins where the core,
APB and TAP trees meet in mode shift (the TAP's ``data_shift`` registers
behind ``bist_fail``, the APB synchronisers' first stages, the scan
inputs). The three trees are about a nanosecond long at SS and are
matched only at their mean, so such a path keeps about 100 ps of the 5%
OCV between them; the left miss of -33.5 ps is on the link inputs, which
the port buffers take. ``tree_2470`` drove 16 loads spread over 90 um,
so its loads are split into four groups, each behind a repeater at the
group's centre. The three clock pins over 70 ps at SS on long branch
wires get a leaf buffer beside them. The keep-out's routing obstructions
held no metal, but at their 40 um width the router spaced wires from them
as from wide metal, which left net1822's marker through runs 16 and 17;
they now take the layer's minimum width for spacing, so that wires stay
outside the keep-out at the minimum space. The setup repair took
``cfg_steps`` from -71.5 ps to within the round's estimate; the worst
left is the ``m_axis_tready`` clock-gate enable at -33.7 ps, whose budget
sign-off counts from the port registers' mean arrival.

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

The route session read run 18's edited database, kept the wires of the
nets with no new guide, and routed 8,509 nets with 12 threads, bounded at
8 iterations by hand (``ROUTE_END_ITER=8``, where the make rule allows
20), with ``5_eco2.reroute`` naming the two scan enable pins above:

.. code-block:: text

   iteration   markers   minutes   run 17's ECO route
   0            18,323      21.9              45,327
   1             2,356      22.6               6,447
   2             1,598      10.6               4,480
   3               756       9.0                 740
   4               702 at 30% of the iteration, then stopped

   peak 40.5 GB in the router (41.4 GB resident), against 44.1 GB in run 17

It did not finish. In its fourth iteration the kernel stopped it for
memory (``Out of memory: Killed process ... anon-rss:39639336kB``): a
trial of the landing checks had been started beside it, and its
mutants' builds took the rest of the machine. No routed database was
written, so run 18 has no final database, sign-off run, own checks or
picture, and the figures of run 17 stand in every row. The rounds'
markers fell faster than run 17's for the first two iterations and
reached run 17's level after the fourth, at 45 minutes less; whether the
last markers clear was not seen.

What is left open
=================

* The route of run 18 again, alone on the machine, then the final
  stage, GDS and a whole sign-off run (``make eco2-are_top final-are_top
  gds-are_top`` and ``signoff run``); about 75 minutes of route to the
  fourth iteration by run 18's figures.
* The reviewer's findings E1 to E4 on the port buffers
  (``doc/design_review.rst``): E1 leaves the link inputs' hold at FF with
  about 3 ps of margin and no repair; E3 and E4 are judged by LVS.
* The partition's views: write_timing_model leaves the 5% OCV inside the
  partition out of its arcs (about 10 ps of hold on the link inputs at
  FF); views that carry it, or hold repair driven by the flat analysis.
* The clock structure of the top (partition pins on the inner edge, a
  trunk to the six pins), the ``cfg_steps`` path at its source, and the
  M4 band use beside the keep-out were not taken up in this run.
