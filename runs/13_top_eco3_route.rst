=======================================================
Run 20: the third repair round routed on its own wires
=======================================================

Run 19 repaired the top in one session a mode and corner, with the clock
gates timed as sign-off times them, but none of its routes finished: the
nets that it took the wires off had no guides, or guides that did not
follow the wires laid since (``runs/12_top_eco3.rst``). This record
covers the route of the same repair, from the same four timing sessions'
database (``5_eco3_shift_ff.odb``), with guides read from the routed
wires themselves.

Guides that follow the wires
============================

The round's last session (``flow/are_top/eco3.tcl``) now works in this
order:

1. Every net whose pins or cells changed in the round loses its wires
   (628 nets).
2. The session writes a DEF of its database, and
   ``flow/are_top/wire_guides.py`` gives every net that still has wires
   the global routing cells that its wires and vias cross, on each layer
   that they use (78,832 nets, 1,336,953 boxes). The script stops on any
   routing element that it does not read; on a DEF with an unknown word
   in a path it stopped with ``wire_guides: net b: cannot read 'BOGUS'``
   and exit status 1, and without that word it wrote the two nets' boxes.
3. The 1,183 nets without wires (the 628 changed, and the nets that the
   round made) are routed globally on their own
   (``grt::add_net_to_route``), among the guides of every other net.
   The global router counted those guides as used tracks: its congestion
   report names one cell, on M2-M3 at (236.0, 144.2) um, with capacity 1
   and usage 2, between two of the nets that it routed.
4. The nets beside changed cells (5,536), the scan enable nets (150) and
   the nets that run 18's route markers name (368) lose their wires and
   keep the guides of their own wires, so that they are routed again where
   they ran.
5. Fill goes back, and the session checks that every net without wires
   has guides (7,237 of 7,237).

An incremental global route was tried first for step 3 and gave none of
the 1,183 nets new guides, whether each kept a box over its pins or had
no guides at all, with one of its pins taken off and put back in the
window: after guides read from a file it routed none of them. In the
form without boxes the session's own check stopped it before it wrote a
database (``eco3: 1183 of 7237 nets without wires have no guides,
_000260_ first``). The session took 2.2 minutes.

The route
=========

The route ran in its session alone (``eco_route.tcl``, 12 threads, at
most 20 iterations), which keeps the wires of every net without guides
and routes the 7,237 others (``build/are_top/logs/5_eco3.log.1`` and
``.log.2``):

.. code-block:: text

   round  iteration  markers   minutes
   1      0          59,300    27.0
   1      1           7,480    31.2
   1      2          stopped at 90% (4,881 markers) by [ERROR DRT-1231]
                     Pin u_xbar.g_source\[4\].u_source.spine_flit\[117\]$_DFF_P_/SI
                     does not have access point
   2      0          59,503    28.8
   2      1           7,322    30.1
   2      2           4,889    17.7
   2      3           2,389    15.0
   2      4           1,654    10.1
   2      5           1,215     9.2
   2      6           1,011     8.6
   2      7             829     7.6
   2      8             732     7.0
   2      9             703     8.1
   2      10         stopped by hand at 40% (696 markers), 2 h 28 min into
                     the round

The first iteration left as many markers as with the global route
stage's guides in run 19 (60,410), and about as many as the first route
of the whole top (59,089, run 16): how the new nets' guides are made is
not what sets that count; the router reworks the whole top in its first
iteration. The pin that stopped the first round is the scan input of a
spine register; its net (``_010228_``, three pins) had its wires and
therefore no guides, so the router kept it, and it stopped when a later
iteration took that net up. The make rule's second round routes that
net too, from the guides of its own wires, and passed the point where
the first had stopped.

The second round came down more slowly than the first repair round's
route (run 17) and about as the second's (run 18):

.. code-block:: text

   iteration        0       1      2      3      4      5     6     7     8     9
   run 17      45,327   6,447  4,480    740    289    149   116    84    69    69
   run 18      18,323   2,356  1,598    756    619    538   508   475   457   454
   run 20      59,503   7,322  4,889  2,389  1,654  1,215 1,011   829   732   703

(Run 18's figures are the route at the make rule's bound, which stopped
in its eleventh iteration on ``DRT-1231`` at a scan enable pin; the
route that run 18's database holds was bounded by hand at five.) At 700
markers and about 30 fewer an iteration, the ten iterations left would
have taken about 75 minutes more and ended with several hundred markers,
leaving no time in the working session for the final stage and a
sign-off run; the route was stopped with no database written, and the
final stage still reads run 18's.

Where the route is held
=======================

Run 18's markers lie in the crossbar core between x 195 and 255 um and
y 120 and 195 um. The standard-cell area in 10 um bins, against the area
that the partitions leave free (a session on each database, read here
and not part of the flow):

.. code-block:: text

   database                        whole top   window x 190-260, y 120-200   densest bins
   3_place (run 15's placement)    13.0%       48.5%, 15,493 cells           58%
   5_eco2 (run 18)                 14.6%       53.2%, 17,168 cells           64%
   5_eco3_edit (run 20)            14.7%       53.4%, 17,259 cells           64%

The crossbar core holds more than three times the top's mean density,
and the three repair rounds put 1,766 more cells into it (11%). Each
round's route has ended with more markers (run 17: 1; run 18: 454 at the
make rule's bound; run 20: 703 after ten iterations); run 18's lie in
that window, and run 20's stopped route wrote no marker report, so where
its markers lie was not read. The likelier cause is
the placement of the crossbar core, not the guides: the next attempt
belongs at placement, with the repairs that the three rounds made (the
clock gates timed as sign-off times them, the link input cells, the
hold repair) taken into the main flow, and the core spread (a lower
target density or cell padding in that window), judged at global route
before a detailed route.

What run 20 leaves
==================

* ``eco3.tcl`` now gives every net to route guides: those that follow
  its own old wires, or a global route of its own among them. That part
  of run 19's open list is closed; the route itself is not.
* No route of the third round has finished; every figure of the README
  is still run 18's, and the rows of ``signoff/pending`` stand as run 18
  and run 19 left them, with this run added to the routing row.
* ``DRT-1231`` in this run came from a net whose wires the router kept
  and then took up; each such stop costs a whole round (about 2.5 hours
  here).
