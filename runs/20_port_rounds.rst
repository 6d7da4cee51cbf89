==========================================================================
Runs 32 to 36: further repair rounds on the partition's route, sign-off
==========================================================================

Run 31 (``19_relayout.rst``) left the partition's route at setup
-35.2 ps at SS on 28 endpoints and slew over the limit on 7 pins. Runs 32
to 36 are repair rounds on that route and the partition's sign-off runs. Figures are from the stage logs and
reports of ``build/are_port`` and of a scratch folder, and from scratch
timing sessions that extract the database and read the SPEF at SS and FF
in mode func; the flow's extracted figure for run 31 (-35.2 ps, TNS
-533.8 ps) equals sign-off's.

Run 32, the routed repair round again
=====================================

``flow/are_port/eco.tcl`` (commit ``3649ad8``, 8 threads, in a scratch
folder) on run 31's database: repair on the extracted wires, then every
signal wire dropped and every net routed again from a fresh global route.

.. code-block:: text

   extracted, before the round     setup -35.2 ps (TNS -533.8 ps), hold +5.2 ps
   edit, on the extracted wires    setup +10.3 ps, hold +6.7 ps
   global route of every net       setup  -8.4 ps (TNS -40.7 ps), hold +11.9 ps
   detailed route                  markers 18,966, 2,786, 1,900, 105, 6, 3, 3, 0; 118.4 min
   extracted, after the round      setup  -5.4 ps (TNS -8.3 ps, 2 endpoints), hold +6.1 ps,
                                   no pin over its slew limit

Both misses end at ``u_slot_table.state[108][2]`` and ``state[110][2]``,
from ``link_slot[0]`` through a BUFx24 of the slot table's decode
(``place3210``) and the AO33x2 at its far end (136.7 ps). The route of
every net again moved slack by tens of ps on nets of many loads, this time
to within 5.4 ps. The make rule ``5_eco2`` (commit ``383337d``) runs
the same script on the first round's database; its database in the build
folder is this run's, not a run of that rule.

Run 33, a repair round that keeps the route
===========================================

``flow/are_port/eco2.tcl`` and ``eco2_route.tcl`` (commit ``0ee1fc4``,
6 threads) on run 31's database: the same repairs on the extracted wires
(setup +10.3 ps, hold +6.7 ps, with 9 slew buffers, 4 setup buffers,
1 resize and 2 hold buffers), guides for the 17 changed nets from an
incremental global route among every other net's guides, and a detailed
route of those nets and of 417 nets beside changed cells, with every other
wire kept. The router's markers by iteration: 3,111, 184, 137, 59, 55,
55, 51, 51, the last ones metal spacing on M1 and M2; iterations 0 and 1
took 27 and 20 minutes, and the run was stopped in its ninth iteration
after 2.5 hours. This round is off the final stage's path.

Run 34, a size-up round with the route kept
===========================================

``flow/are_port/eco_size.tcl`` and ``eco_size_route.tcl`` (commit ``383337d``) on run 32's
database and its extracted wires: setup repair by stronger cells only (no
buffer, no pin swap, no new cell), with an 8 ps margin. Five cells were
resized (a NAND2, two buffers, an AO21 and the AND2 ahead of
``place3210``), 23 fill cells made way, and setup read +5.5 ps, hold
+6.1 ps, on the extracted wires with the 14 changed nets estimated from
placement. The make rule's edit session gave the same five resizes and
figures as the scratch session. The route of the 14 nets with every
other wire kept (8 threads, scratch folder) read 148 markers after its
first iteration (17.3 minutes), 50 of them metal spacing on M2 and 4 on
M1, and 53 after its second, third and fourth; the session ended before
the route did, so this round has no routed database, no extracted figure
and no sign-off run.

Run 35, the size-up round with every net routed again
=====================================================

Run 34's edit (``build/are_port/5_eco3_edit.odb``, the five resizes) with
``eco_size_route.tcl`` as of commit ``4b19c2d``: every signal wire dropped,
the guides of run 32's global route kept, and every net routed again in
detail (12 threads). Then the final stage, the GDS and the three timing
views by make (``make final-are_port views-are_port``), and the whole
sign-off run (``make signoff-are_port``, 6 threads).

.. code-block:: text

   detailed route      markers 18,930, 2,738, 2,020, 81, 4, 3, 0; 55.5 min
   final stage         96,970 instances with fill
   sign-off, timing    setup +4.4 ps (func, SS), hold +10.5 ps (SS), +7.5 ps (FF),
                       shift setup +5.64 ns; no slew, capacitance or clock item over
   sign-off, whole     28 checks pass; ir fails:
                         VDD 0.685% (4.31 mV at delaybuf_18_clk, 127.872 61.830)
                         VSS 1.09%  (6.87 mV at delaybuf_10_clk,  95.364 58.860)
                       against 0.6%; power 30.01 mW, 44,579 placed cells

The drop is local. The spots over 3.0 mV are nine small clusters, each at
a BUFx12f of the clock tree (the root buffer ``clkbuf_1_1__f_clk``, the
delay buffers ``delaybuf_6`` to ``_20_clk`` and the macro clock delay
cells) standing where the core grid's M5 stripes stop at a register
file's 2 um halo: beside a macro, where the row's rail ends at the halo
and the nearest stripe of that supply is 4 to 5 um away, and in the row
just above a macro's halo, whose rail has no stripe over the macro's
width (the stripes start at the next M6 strap, 0.4 um higher). The
18 nm rail then carries those buffers' current for up to 10 um. Run 10's
layout of the earlier RTL had no such buffer at those spots (0.568% and
0.587%).

Run 36, supply stacks at the rails' dead ends
=============================================

``flow/are_port/grid_patch.py`` (commit ``1d6499d``) runs between the
size-up edit and its route: with every signal wire dropped, it puts the
core grid's own stack (its block vias from M2 to M5 and the M3 pad) and an
M5 stub to the nearest M6 strap of the same supply at each of the nine
spots over 3.0 mV in run 35's IR check, at the nearest place where the
stack, the stub and their clearance meet no cell shape or supply shape.
On run 35's routed database, with the signal wires in place, only four
of the nine found room (the M3 and M4 tracks above the register files are
full); before the route all nine sit at or within 0.3 um of their spot.
Every net is then routed again as in run 35, and the final stage, the
GDS, the views and the whole sign-off run follow by make, with the stamp
of the size-up round written by make from the committed rule and the
edit's database of run 34 kept.

.. code-block:: text

   detailed route      markers 18,948, 2,790, 2,053, 76, 4, 4, 0; 67.5 min
                       (12 threads, beside a clean-clone run of the landing checks)
   sign-off, whole     SIGNOFF PASS, 29 checks (make signoff-are_port, 8 threads, 1,412 s)
     slack             setup +4.4 ps (func, SS), hold +10.4 ps (SS), +7.2 ps (FF),
                       shift setup +5.64 ns
     ir                VDD 0.366% (2.31 mV at place4409, 72.144 27.810)
                       VSS 0.559% (3.52 mV at delaybuf_7_clk, 95.364 57.780), against 0.6%
     power             30.01 mW (register files 12.06 mW)
     routing, drc, lvs pass; 44,579 placed cells, 96,970 instances with fill

The worst VSS spot is now the rail one row below the patched one, beside
the same register file, within 0.04 points of the limit; the patch
covers only the spots of run 35, and a floorplan whose M5 stripes reach
the rails beside and above each halo would need none.

Noticed
=======

Both routes that keep wires (runs 33 and 34) meet about the same number of
M1 and M2 spacing markers that the route of every net never shows. A probe
in a scratch session routed run 32's clean database again with every wire
kept and one two-pin net (``_01795_``) unrouted: its first iteration
(24.0 minutes, 6 threads) read 53 markers, 4 metal spacing on M1 and 49 on
M2, the count at which run 34's route stands. That points to a route that
keeps the wires of a database read back, rather than to the round's
edits. Their places were not read (the probe's marker file was
not written before the stop). A round that keeps the route needs them
read and cleared first; run 35 took the other way, the size-up edit
followed by a detailed route of every net on the kept guides, with every
wire dropped. A check of run 32's clean database by the router's own
checker (``drt::check_drc``, one thread) stopped with no error in its log
and no marker file,
so the places of those markers stay unread.
