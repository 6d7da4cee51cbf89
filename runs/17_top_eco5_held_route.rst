==========================================================================
Runs 25 to 27: the fifth round routed with every other wire held
==========================================================================

Run 24 (``16_top_eco4_route.rst``) made the fifth repair round's edits
on run 23's routed top; its route of the changed nets with every other
wire kept as ordinary wiring (``eco_route.tcl``) ended its first
iteration at 37,580 markers for 2,164 nets and was stopped, the fifth
such route that did not converge (runs 18 to 20, 22 and 24). Run 25
routes the same nets with every other wire held as special wiring
(``flow/are_top/eco_route_held.py``); run 26 is the round again, with
two clock leaf buffers added to its edits, routed that way in two
passes; run 27 is its first pass again, freeing the held nets that cross
the round's own cells.

Why the kept wires did not hold
===============================

The router takes every ordinary wire in the database as its own: where
a new wire meets a kept one, both are ripped up and routed again, and
the kept net has no guide to route along. Sign-off's closing notes say
the same for an ECO (the router also moves neighbours and the clock
trunks; a FIXED wire type or dont_touch changes nothing) and name the
way round it: make each held net special, with its shapes as special
wires, route the changed nets, and splice their wiring back.

``eco_route_held.py`` does that inside one session, on the database:

- every signal net with a wire is held: each shape of its wire (segments,
  patches and vias, by ``dbWirePathItr``) is copied into a special wire
  of the same net, its own wire is detached from it (kept in the block,
  unchanged), and the net is marked special;
- its instance pins are taken off it for the route, their shapes staying
  obstructions (a dont_touch mark on the net or the cell is lifted for
  that and put back);
- the nets without a wire are routed on their guides from the edit
  session (``detailed_route``);
- every held net then gets its pins and its own wire back and loses the
  special wiring, so that only the routed nets have new wires.

A second pass (``ECO_HELD_IN``, ``ECO_HELD_MARKERS``) reads the first
pass's database and marker report, takes the wire off every net that a
marker names, held or new, gives the nets without guides new ones by a
global route among the held wires (those with guides keep theirs), and
routes them the same way.

Run 25: the first held route
============================

On run 24's edit database (2,164 nets to route; 78,792 nets held as
2,422,537 special shapes), with the held nets' pins left on them and
marked special, 12 threads, at most 16 iterations:

.. code-block:: text

   iteration   markers   minutes
   0            20,104      11.0
   1             9,462      11.5
   2             8,633       4.3
   3             4,744       4.4
   4             3,409       3.9
   5             2,789       3.0
   6             2,426       2.8
   7             2,143       3.4
   8             1,980       3.3
   12            1,288       2.1
   16              950       2.5

   [INFO DRT-0267] cpu time = 09:43:58, elapsed time = 01:06:56, memory = 23181.70 (MB), peak = 27860.09 (MB)
   [ERROR DRT-0300] Preferred access point is not found

Its first iteration ended at about half of run 24's kept-wire route
(37,580) and the markers fell in every iteration after it, where the
kept-wire routes stalled; peak memory was 27.9 GB against 37.6 GB. Of
the 950 markers left (``5_eco5_drc.rpt``), sorted by type, layer and
the kind of net they name in the edit database (the 25 largest classes
were listed, 895 markers):

.. code-block:: text

   new wire against a held one, 18 classes    779 (M2 shorts 199, M3 shorts 147,
                                                   M2 end-of-line keep-outs 111, M3 69)
   new wire against a supply shape             63 (M3 spacing)
   two new wires, 5 classes                    47
   new wire against a cell's shape              6
   smaller classes, not listed                 55

The router then stopped while writing pin access back to the database
(DRT-0300), and no database was written. Its write-back goes through
every instance whose pin access it updated, and each of those
instances' pins that has a net; the held nets' pins had no access
points of the route. On a copy of the partition's routed database with
40 buffers swapped to their RVT twins and their 80 nets unrouted, the
same held route crashed there (``dbITerm::setAccessPoint``) with the
pins marked special and with them not; with the held nets' pins taken
off them for the route it wrote back, and all 45,499 held nets had the
same wires after it as before. ``eco_route_held.py`` takes the pins
off since. A plain route of that copy, every other wire kept
(``detailed_route`` to its first iteration, on 3 threads), had not
ended when it was stopped after 25 minutes; the held route of the same
nets, on 12 threads, ended within 5.

Run 26: the fifth round, held routes, final and sign-off
========================================================

The edit session (``eco5.tcl``) now also puts a leaf buffer beside each
register clock pin over 65 ps of slew at SS: run 23's sign-off read 63.9
and 60.5 ps at TT (limit 60 ps) on two spine registers, which hang 35
and 54 um from the other loads of their clock nets and read 77.1 and
71.1 ps at SS on the same wires; the next register clock pin reads 63.8
ps at SS (an ICG, under 50 ps at TT).

.. code-block:: text

   5_eco5_before: setup WNS -33.5 ps, TNS -65.2 ps, hold WNS -14.8 ps
   eco5_clock_leaf: clock leaf 1 for u_xbar.g_source\[2\].u_source.spine_flit\[231\]$_DFF_P_/CLK at 77.1 ps
   eco5_clock_leaf: clock leaf 2 for u_xbar.g_source\[5\].u_source.spine_flit\[238\]$_DFF_P_/CLK at 71.1 ps
   5_eco5_design: setup WNS -33.5 ps, TNS -65.2 ps, hold WNS -14.8 ps
   5_eco5_setup: setup WNS 12.7 ps, TNS 0.0 ps, hold WNS -14.8 ps
   5_eco5_repaired: setup WNS 12.7 ps, TNS 0.0 ps, hold WNS -9.4 ps
   eco5: 115 new, resized or moved cells; 123 changed nets and 1969 nets beside them to route again
   eco_feed_guides: port_clock_feed_xp_net rises on M7 between x = 95.190 and 97.470 um (free 95.378 to 97.294 um)

The first held pass (``5_eco5.odb``; 2,198 nets to route, 78,760
held as 2,420,719 special shapes; 12 threads, to iteration 8), with the
pins off the held nets, wrote its database:

.. code-block:: text

   iteration   markers   minutes
   0            22,348      13.1
   1            11,295      13.6
   2            10,395       6.9
   3             5,884       6.7
   4             4,338       5.3
   5             3,475       5.0
   6             3,030       4.5
   7             2,644       4.6
   8             2,450       4.1

   [INFO DRT-0267] cpu time = 09:56:40, elapsed time = 01:03:45, memory = 27184.86 (MB), peak = 30571.84 (MB)
   eco_route_held: 78760 held nets have their wires back after 65 min

Its 2,450 markers (``5_eco5_drc.rpt``), sorted by the kind of net they
name in the edit database and by whether they lie within 0.3 um of a
cell that has a pin on a net to route (a new, resized or moved cell, or
one beside it):

.. code-block:: text

   kind                           at such a cell   elsewhere
   new wire against a held one         1,227          383
   two new wires                         350           34
   new wire against a held net's pin     140          178
   new wire against a supply shape        99           29
   new wire against a cell's shape         3            7

Three in four of the markers between a new wire and a held one sit at
the cells whose nets are routed (918 of those 1,227 on M1 to M3): held
wires that cross those cells, of nets that neither the edit nor its
neighbour rule took the wires off, stand where the new cells' pins and
their first wires need the tracks.

The second pass (``5_eco5b.odb``) took the wires off the 1,105 nets
that those markers name; 307 of them, routed in the first pass, kept
their guides, and the global route among the held wires gave the other
798 theirs:

.. code-block:: text

   eco_route_held: 1105 nets named by 5_eco5_drc.rpt's markers lose their wires after 0 min
   eco_route_held: 79853 nets held as 2466219 special shapes, 1105 nets to route after 0 min
   eco_route_held: guides made; 307 nets keep the guides they had after 0 min

On those guides its first iteration ended at 28,856 markers, and the
markers fell more slowly than in the first pass; it was stopped in its
sixth iteration (12 threads; the landing checks shared the machine for
28 minutes of it):

.. code-block:: text

   iteration   markers   minutes
   0            28,856      10.1
   1            20,319      12.1
   2            20,880       9.0
   3            16,533      14.0
   4            14,435      13.9

   [INFO DRT-0267] cpu time = 02:00:35, elapsed time = 00:13:56, memory = 23152.49 (MB), peak = 26505.56 (MB)

A first try of the second pass gave the 798 nets without guides new ones
from a global route among the held wires (the global route printed no
report); the router's first iteration on them ended at 43,794 markers,
and that try was stopped in its second iteration.

Outcome and next step
=====================

The held route does what the kept-wire routes did not: every held wire
comes back unchanged, the router's memory stays under 31 GB, and its
markers fall from iteration to iteration. It does not come to a clean
route here. Freeing the nets that the first pass's markers name routes
the hardest nets among wires that are held already, and the second pass
starts from more markers a net than the first (26 against 10).

The markers of the first pass point at the cause: three in four of
those between a new wire and a held one lie at the cells whose nets are
routed, on the wires of nets that cross those cells.

Run 27: the first pass, freeing the nets that cross the round's cells
=====================================================================

``ECO_HELD_FREE_NEAR = 0.3`` (``ARE_TOP_HELD_FREE_NEAR``) frees, in the
first pass, every held signal net with an M2 or M3 wire within 0.3 um of
one of the round's own cells, the cells whose every signal pin (clock
pins aside) the edit left on a net to route: the new, resized and moved
cells and those beside them. Clock and dont_touch nets stay held. The
freed nets keep their guides from the edit session. (Counting every cell
with a pin on a net to route instead took in 11,631 cells and would have
freed 38,866 nets.)

.. code-block:: text

   eco_route_held: 890 cells with every signal pin on a net to route, grown by 0.3 um after 0 min
   eco_route_held: 4352 held nets freed for crossing a cell of a net to route after 0 min
   eco_route_held: 74408 nets held as 1928254 special shapes, 6550 nets to route after 0 min

   iteration   markers   minutes
   0            62,159      20.9
   1            40,708      22.2
   2            39,342      15.3

   [INFO DRT-0267] cpu time = 02:34:04, elapsed time = 00:15:16, memory = 28747.41 (MB), peak = 33084.48 (MB)

It was stopped in its fourth iteration, at the session's end, with
31,582 markers counted at 60% of that iteration. Its first iteration
made 9.5 markers a net, about as run 26's first pass did (10.2), on three
times the nets; whether freeing the crossing nets leaves fewer markers
at the end than run 26's 2,450 is not known from these iterations. Each
of its iterations takes 15 to 22 minutes, where run 26's took 4 to 14.

The fifth round has no routed database, final stage or sign-off run.
The final stage reads the fourth round's route (run 23) by default;
``ARE_TOP_FINAL_SOURCE=5_eco5b`` puts the fifth round on its path.
