=====================================================================
Run 19: a third repair round on the routed top, one corner a session
=====================================================================

Run 18 left the top routed with a second repair round, its route bounded
by hand at five iterations, and its misses on pending rows
(``runs/10_top_eco2.rst``). This record covers the third repair round
(``make eco3-are_top``) on run 18's routed database and its extracted
wires, its route, its final database and the top's fourth whole
sign-off run.

Why the repair sessions did not see what sign-off sees
======================================================

Run 18's shift session read hold at -21.0 ps on the link outputs, where
sign-off read +36.9 ps, and never saw the first flops of scan chains 48
to 50, which sign-off read at -155.1 ps at SS. The sessions loaded SS and
FF together, so the round was first split into one session a mode and
corner, as sign-off times them (``flow/are_top/eco_corner.tcl``). A first
shift session at SS alone read the same -21.0 ps. In it,
``mean_clock_arrival tck`` found 1,239 registers on ``tck`` and a mean of
988.1 ps, and the TAP's port budgets took ``u_xbar.g_dest[4].u_dest.credit_q``
(987.8 ps) as their reference; sign-off took ``u_xbar.entry_flit[1513]``
(929.9 ps). Leaving the partitions' clock pins in the mean, as sign-off's
``sta`` does (it has no ``ord::get_db``), moved it by 1.8 ps only.

The difference is in the flop library. The kit's clock gates give their
falling clock arc the condition ``when : "(ENA) + (!ENA * SE)"``; in mode
shift the scan enable holds SE at 1, OpenSTA then passes no edge through a
gate, and every register behind a gate is left without a clock. Sign-off
reads a copy of each flop library with that one condition taken out of
each gate (ten arcs a library). The sessions now read the same copies,
made at run time under the build folder (``flow/are_top/eco_liberty.tcl``,
equal byte for byte to sign-off's copy of the RVT SS library; it fails on
a library with no such arc). With them the shift session at SS read
-160.4 ps before its repair, against sign-off's -155.1 ps on run 18.

Every stage of the flow reads the kit's libraries as they are
(``flow/common/setup.tcl``), so no shift-mode session before this round
timed the registers behind a clock gate: the shift-mode hold misses of
runs 17 and 18 (-228.0 and -155.1 ps at SS) were never seen by the
repairs that were meant to mend them.

Three faults of the round's own scripts were mended on the way:

* ``get_property`` gives slack in the session's unit (ps), and
  ``sta::time_sta_ui`` scaled it once more: the first session read the
  stream gate's enable at -41,792,236,166,993.5 ps, so every floor in the
  gate delay and link cell steps acted as a test of sign alone.
* The gate delay step held the gated registers' data inputs at 20 ps of
  setup; a later clock only raises that. It now holds the setup of the
  paths that the registers launch, and the hold of their inputs.
* A cell swapped in the database left its nets' parasitics stale, and the
  next repair stopped with ``EST-0104``; every net is now estimated and the
  SPEF read again after a swap.

Run 18's repair read a net that it changed as its pin loads alone (its
session read setup at -33.7 ps; sign-off -64.7 ps). The sessions now
estimate every net from placement first and read the SPEF over it, so a
changed net reads its placement estimate and every other net its
extracted wires; the estimate is the more pessimistic of the two here
(the stream gate's enable net read 25.3 fF estimated against 18.3 fF
extracted).

The sessions
============

Each session reads the last one's database and run 18's extracted wires
(``5_eco2.spef``), and its log gives (``build/are_top/logs/5_eco3_*.log``):

.. code-block:: text

   5_eco3_ss_before: setup WNS -64.7 ps, TNS -425.8 ps, hold WNS -19.7 ps
   eco3_func_ss: 9 repeaters for slew after 0.2 min
   eco3_gate_delay: delay cell 1 ahead of u_local_port.u_gate_output.u_icg/CLK,
     enable slack -41.8 ps, launched setup 49.3 ps, hold 37.0 ps before it
   eco3_gate_delay: u_local_port.u_gate_output.u_icg stops at 1 delay cells
     (launched setup 23.8 ps, hold 11.4 ps)
   5_eco3_ss_repaired: setup WNS -42.7 ps, TNS -49.1 ps, hold WNS 10.3 ps
   5_eco3_ss: 799 nets to route again (689 beside changed cells)
   5_eco3_ff_before: setup WNS 211.5 ps, TNS 0.0 ps, hold WNS -4.8 ps
   eco3_func_ff: 164 link input delay cells in RVT
   5_eco3_ff_repaired: setup WNS 211.5 ps, TNS 0.0 ps, hold WNS 10.0 ps
   5_eco3_ff: 4434 nets to route again (4026 beside changed cells)
   5_eco3_shift_ss_before: setup WNS 592.8 ps, TNS 0.0 ps, hold WNS -160.4 ps
   5_eco3_shift_ss_repaired: setup WNS 592.8 ps, TNS 0.0 ps, hold WNS 12.1 ps
   5_eco3_shift_ff_before: setup WNS 855.5 ps, TNS 0.0 ps, hold WNS -51.1 ps
   5_eco3_shift_ff_repaired: setup WNS 855.5 ps, TNS 0.0 ps, hold WNS 12.0 ps
   eco3: 150 scan enable nets and 368 nets named by the second route's
     markers to route again
   eco_route: 7567 nets to route

The setup repair at SS took ``cfg_steps`` and every other register path
to within the 15 ps margin; what it left is the stream output's clock
gate, whose enable ``m_axis_tready`` reaches after the port's 560 ps
budget through logic 140 um from the gate, which sees the clock about
285 ps before its registers. One delay cell ahead of the gate's clock
took its enable from -41.8 ps to about -19 ps on the extracted wires; a
second would have left the paths that its registers launch 1 ps short.
The repair then changed the enable's net, which reads -42.7 ps on its
placement estimate. A repeater beside the gate's enable was tried in a
session and dropped: the gate's setup is 60.9 ps even at a 13 ps slew,
and the repeater cost more than the slew gained (-19.0 to -56.4 ps in the
estimate). After the route, ``eco3_vt.tcl`` gives a gate whose enable
still misses setup its LVT twin, which needs no route.

The hold repairs worked to margins of 10 ps (func) and 12 ps (shift) over
the SDC's 8 ps of hold uncertainty; at FF they took 389 and 94 delay cells.
The link inputs' delay cells whose hold slack at FF stayed under 20 ps,
and whose setup at SS (from the SS session's file) was at least 100 ps,
took the RVT cell of the same footprint, which keeps their wires.

Guides for the route
====================

The round first closed each session with an incremental global route
and its own nets' wires taken off, as the second round's single session
had. Its first route (``ROUTE_END_ITER=10``) read 7,567 nets to route,
came to 2 markers after its seventh iteration in 37 minutes, and stopped
on ``eco_route: nets are left unrouted`` without writing a database:
5,869 of the 7,567 nets had no guides. An incremental global route gives
guides only to nets that had guides when it started. The first and
second rounds started from databases whose every net had its guides of
the global route stage; the second round's route session took the guides
of every net whose wires it kept (``eco_route.tcl``), so in run 18's
database only the nets that its route had routed still had theirs.

Four forms of the round's last session were tried, each judged by the
count of nets without wires and without guides, which the session now
checks before it writes its database (it fails on the first form's
database, 5,869 of 7,567):

.. code-block:: text

   form                                                   nets without guides
   one incremental route a session (the first route)      5,869 of 7,567
   a pin off and back on each such net, in the window     5,869 of 7,567
   one incremental route for the round, the timing        6,849 of 7,237
     sessions keeping every wire, the changes found
     against a record of run 18's database
   a global route of the whole design                     0 of 7,237
   the global route stage's guides read first, a box      0 of 7,237
     over its pins for each net made since, then one      (673 keep the box
     incremental route for the round                      alone)

The global route of the whole design with the stock 50 congestion
iterations had not ended after 30 minutes; bounded at five it took 8.75
minutes, but it routed the nets to route again through the kept wires as
if they were not there, and the detailed route read 68,018 markers after
its first iteration (6,195 in the first route); it was stopped. The last
form is the one in ``eco3.tcl``: 75,459 nets take their guides from the
global route stage's file (``5_1_grt.guide``), the 4,556 nets made since
take a box over their pins on M2 and M3, and the incremental route gives
the nets whose wires the round takes off new guides among them; 673 of
the 7,237, among them the 555 that the round made, keep the box alone,
within which the detailed router routes them on M2 and M3.

Flat timing with the clock gates timed
======================================

The flat check read the kit's flop libraries as they are too, and in
mode shift it left every register behind a clock gate untimed. It now
reads the same run-time copies (``scripts/flat_timing.tcl``). Run again
on run 18's files (``build/checks_run19``), it gives:

.. code-block:: text

   mode   corner  setup WNS  hold WNS          before (run 18's check)
   func   SS        -64.7     -19.7            -64.7   -19.7
   func   FF        181.9     -41.4            181.9   -41.4
   shift  SS        560.1    -196.5            539.5   -11.3
   shift  FF        843.9     -88.5            841.5    -5.0

   FLAT-TIMING FAIL

Inside the partitions every mode and corner still meets. The shift
figures now lie near sign-off's top alone (-155.1 and -90.2 ps), where
run 18's check had read -11.3 and -5.0 ps.

The routes of run 19
====================

Each route ran in its session alone with 12 threads and a bound of ten
iterations (``make ARE_TOP_ECO_END_ITER=10``), so that the final stage
and sign-off could follow in the working session:

.. code-block:: text

   guides                         nets    iteration 0      later                      end
   one incremental route a        7,567   6,195 (18 min)   377, 131, 4, then 2        stopped on 5,869 nets
     session                                               through iteration 7        without guides, 37 min,
                                                                                      no database
   global route of the whole      7,237   68,018 (28 min)  -                          stopped by hand
     design, 5 iterations
   global route stage's guides,   7,237   60,410 (25 min)  9,024 (29 min)             stopped by hand
     boxes, one incremental
     route

The first route's figures count only the 1,698 nets that had guides;
the others were never routed. With every net guided, the first
iteration leaves ten times as many markers as the second round's route
did for 8,509 nets (18,336): the guides of the stage's file and the
boxes do not follow the wires that two routes have laid since, so the
new nets' guides run through them. Neither of the last two routes could
have ended, been extracted and signed off within the session, so no
final database, GDS or sign-off run of the third round exists, and
every figure of the README is still run 18's.

What run 19 leaves
==================

* The repair itself, timed as sign-off times it: every register path in
  both modes at both corners repaired to within margin on the estimate,
  but the stream output's clock gate enable (-42.7 ps on its placement
  estimate, about -19 ps on extracted wires before the repair changed its
  net). ``eco3_vt.tcl`` gives such a gate its LVT twin after the route;
  it has not run.
* The third round's route: it needs guides that follow the routed wires.
  The second round's route session should keep the guides of the nets
  whose wires it keeps (``eco_route.tcl`` clears them so that the router
  keeps the wires); a route session that leaves every guide in place and
  keeps wires by another means, or guides written from the routed wires,
  would let each later round route incrementally.
* The flow's own stages read the kit's flop libraries as they are
  (``flow/common/setup.tcl``), so no shift-mode repair of the flow times
  the registers behind a clock gate. The same run-time copies that the
  third round's sessions read belong in every stage; the change rebuilds
  both levels from synthesis on, and was not made in this run.
* The reviewer's findings E1 to E4 and every other row of
  ``signoff/pending`` stand as run 18 left them, with the notes above.
