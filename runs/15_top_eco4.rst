================================================================
Run 22: the fourth repair round on the routed top
================================================================

Run 21 routed the third repair round from no wires and left, in its whole
sign-off run of the top (``14_top_eco3_full_route.rst``): setup
-78.5 ps at SS on the stream output's data registers, hold -5.9 ps at FF
on 8 ``entry_flit`` endpoints, slew over 320 ps on 209 pins at SS, and
187 cells over 30 um from a tap. Each of these was read on the route's
own extracted wires, which the third round's sessions had only
estimated. This run mends them on that routed database, as a stage of
its own (``flow/are_top/eco4.tcl``, ``make eco4-are_top``). Its first
route, of the changed nets with every other wire kept
(``eco_route.tcl``), stalled and was stopped; the stage now routes every
net again, as the third round's did.

The stage
=========

The edit session reads ``5_eco3_vt.odb`` and the third round's
extraction (``5_eco3.spef``) in mode ``func`` with SS and FF loaded
(``ECO_CORNER=SS ECO_SECOND_CORNER=FF``), as the third round's FF
session did, so that each repair sees both corners. It first reads what
sign-off read (``build/are_top/logs/5_eco4_edit.log``):

.. code-block:: text

   5_eco4_before: setup WNS -78.5 ps, TNS -845.0 ps, hold WNS -5.9 ps
   eco4: 26 setup and 15 hold endpoints violated
   eco4: 215 pins over their slew limit

and then, step by step:

.. code-block:: text

   step                                        setup WNS   hold WNS   cells
   repair_design, 10% slew and cap margin       +4.7 ps     -5.9 ps    339 buffers in 277 nets,
                                                                       15 resized; 9 pins left over
                                                                       the limit
   repair_timing -setup, 10 ps margin          +15.5 ps     -5.9 ps    3 resized
   link input delay cells (below)              +15.5 ps     -5.9 ps    328 HB4xp67
   repair_timing -hold, 10 ps margin            +3.9 ps     +5.4 ps    1 resized
   taps (below)                                                        188 taps

The slew repair alone mended the setup path. Its worst pin,
``u_local_port.output_read[0]``'s read select, had gone from an SDFHx1
through an INVx1 driving 23.9 fF at a 220.5 ps slew into ``tree_2512``
(118.1 fF, 205.4 ps), whose slow input gave ``tree_2504`` 221.5 ps; the
new buffers split those loads. The nine pins left over the limit are
flop pins (the scan enable of five ``entry_flit`` flops at 320.7 to
321.6 ps, two flop outputs at 323.6 and 323.7 ps, whose scan flops have
no larger size that the flow may use) and ``_057225_/A`` at 352.8 ps.
The hold repair left 189 endpoints under its 10 ps margin (RSZ-0064);
none is under zero, the worst being ``u_local_port.pin_data[216]`` at
+5.4 ps.

Hold across the partitions' edge
================================

Run 21's flat timing (``scripts/flat_timing.tcl``) read hold at FF
-8.4 ps on ``link_xp_rx_flit[44]`` into
``u_port_xp/u_link_rx.s0_flit[44]`` (-8.9 ps on ``[52]`` at worst),
where sign-off's run of the top reported no link input among its hold
misses. The same path was timed at the top on run 21's final database
and SPEF, at FF alone with the partition's FF view
(``build/are_top/6_final.odb``, a session of OpenROAD as
``flow/are_top/timing.tcl`` opens one), and the two analyses compared
step by step:

.. code-block:: text

                                            top, FF view      flat
   input delay's reference register         543.8 ps          562.6 ps
   link buffer out (data at u_port_xp pin)  583.6             600.9
   clock at u_port_xp/clk (late)            447.3             taken as 447.3 (feed 418.8 in both)
   inside the partition                     view: 137.9 ps    clock 203.1 ps late-derated,
                                            hold constraint   data 44.4 ps early-derated,
                                                              library hold -4.7
   slack                                    -9.3 ps           -8.4 ps

Two things differ, and here they nearly cancel:

- The port budgets are set at the mean clock arrival of the registers
  (``at_mean_arrival`` of sign-off's SDC helpers), and each analysis
  takes the mean over its own netlist: the flat netlist counts the
  partitions' registers, whose clock comes one partition insertion
  later, so its input delay starts 18.8 ps later than the top's. Sign-off's
  own run of the top took another register again
  (``u_local_port.g_output[0].entry_data[201]``); its reading of the link
  inputs is therefore not the top session's either.
- Inside the partition, the flat path asks for 154.0 ps from the pin's
  data to its clock (203.1 + 8.0 - 4.7 - 44.4 - 8.0), where the view's hold
  constraint is 137.9 ps: the view reads 16.1 ps too well.

The view is written by ``write_timing_model``, one corner a session,
from an SDC without ``set_driving_cell`` that holds the specification's
5% early and late derates. A view written from the same database and
SDC with the derates taken out is byte for byte the view written with
them: the model leaves the derates out. In the partition alone (its
routed database, SPEF and view SDC at FF), the hold slack of every data
input is 20.8 to 24.2 ps lower with the derates than with them unset
(``link_rx_flit[44]`` 14.4 ps against 35.3 ps; ``scan_en`` 0,
``test_mode`` 9.2 ps). ``flow/are_port/view_derate.tcl`` measures that
difference and ``scripts/view_derate.py`` adds it to the view's hold and
setup constraints; the patched view holds 158.8 ps at
``link_rx_flit[44]``, 4.8 ps above the flat path's 154.0, and the top
then reads the path at -30.2 ps. Neither is on make's path: every stage
of the top from the third round's sessions on reads the views, and a new
view means a new third round and its route.

This round instead holds margin at the edge:

- each link input whose hold slack at the partition's pin is under
  15 ps in this session takes a second HB4xp67 behind its channel
  buffer (about 32 ps at FF, 85 ps at SS), if its setup slack at SS is
  110 ps or more: all 328 had 240 ps or more (204 of ``link_xp``, 124 of
  ``link_xn``). The session read ``link_xp_rx_flit[52]`` at -3.6 ps, the
  top session above at -9.8 ps;
- the 1,985 spine registers that take the partitions' outputs get 15 ps
  of hold uncertainty in place of 8 during the hold repair, for the flat
  misses on ``u_port_zn/xbar_out_flit`` to ``spine_flit`` (-6.9 ps at SS).

Taps
====

Sign-off wants a tap of the same well within 30 um of every cell. The
new procedures (``flow/are_top/taps.tcl``) judge a cell by the taps of
its own row, from its far edge to the tap's centre, which is never
shorter than a distance to a tap of either well. By that measure the
third round's last session database, before the spread, has no cell
over 30 um and 997 over 25 um (25.7 um at worst); run 21's routed
database has 5,394 over 30 um (84.1 um at worst), where sign-off found
187. After the repairs, with fill taken out and the new cells placed,
5,893 cells were over 28 um; 188 taps, FIRM, on free sites brought that
to none, and the stage stops if any is left. A tap has no signal pin and
only the row's rails on M1, so no wire moves for it.

The spread's tap hold (commit ``f3e7747``) is taken out of
``eco3_grt.tcl`` again, so that run 21's route stays the round's route;
the spread still moves taps, and this stage mends the result.

Placement and the route of the changes
======================================

Every cell but the new and resized ones was held; detailed placement
placed 854 cells, 8.4 um from their asked place at most. The changed
nets (787) and the signal nets of every cell within a micron of a
changed one (8,609), 10,234 in all, lost their wires and took guides
from an incremental global route, which reported congestion
(GRT-0115). The route of those nets with every other wire kept
(``eco_route.tcl``, 12 threads, ``build/are_top/logs/5_eco4.log.1`` and
``.log.2``) stopped in its first round at a scan enable pin with no
access point (``u_xbar.entry_flit[1226]/SE``, DRT-1231), and its second
round, with that net's wires taken off too, went:

.. code-block:: text

   iteration   markers   minutes   run 21 (every net from a fresh global route)
   0           115,225     34.1     56,992
   1            16,367     34.1     21,240
   2            10,909     23.3     20,068
   3             4,483     16.9      1,989
   4             2,815     12.7        670
   5             1,985     11.0        344
   6             1,588     10.5        118
   7             1,424     11.2         64
   8             1,287     11.0         47

with a peak of 39.8 GB. From the fifth iteration on the count fell by a
tenth an iteration at eleven minutes each, so that the stage's bound of
20 iterations would have left hundreds; it was stopped during
iteration 9, 2 h 55 min after its first round began. No marker report was
written, since the router writes it only at its end. Every route of a
repair round that kept wires has ended so (runs 18 to 20), and the one
route of every net from a fresh global route came to one marker.

The stage now routes every net
==============================

``eco4.tcl`` ends after placement, and two stages follow it, as in the
third round: ``eco4_grt.tcl`` drops every signal wire and guide and
routes every net globally on the main flow's settings (``eco3_grt.tcl``
without its spread), and ``route_all.tcl`` puts fill in and routes every
net from those guides, at most 16 iterations (``eco3_route.tcl`` with the
stage names as settings).

The edit session, run again without its incremental global route,
gave the same repairs and the same 188 taps. The global route of every
net (``build/are_top/logs/5_eco4_grt.log``, 13.9 min) has no overflow on
any layer:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1496196        470582           31.45%             0 /  0 /  0
   M3             2414555        568650           23.55%             0 /  0 /  0
   M4             2484119        825271           33.22%             0 /  0 /  0
   M5             2433509        445699           18.32%             0 /  0 /  0
   M6             1804215        451837           25.04%             0 /  0 /  0
   M7             2036960        208581           10.24%             0 /  0 /  0
   Total         12669554       2970620           23.45%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1935367 um
   5_eco4_grt: setup WNS -105.1 ps, TNS -313.0 ps, hold WNS 4.1 ps

against run 21's 1,938,479 um and 23.47%. On global-route parasitics
setup reads -105.1 ps at ``link_zp_rx_credit`` and -98.4 ps at
``link_zp_tx_valid``, from the core reset synchroniser through ten wire
buffers along the spine to an AND2x6 (129.1 ps) ahead of the port's
buffer; run 21's global route read the same endpoint at -41.5 ps, and
its route then met it (sign-off's worst setup path was elsewhere). The
path was not read further. Hold reads +4.1 ps.

The detailed route of every net (``route_all.tcl``, 12 threads,
``build/are_top/logs/5_eco4.log``) was started on this global route and
stopped during its iteration 1:

.. code-block:: text

   iteration   this route                    run 21
   0           56,083 (34.0 min)             56,992 (26.9 min)
   1           28,147 at 80% (33.1 min)      28,192 at 80%, 21,240 at its end (34.7 min)

with a peak of 34.5 GB in iteration 0 and 38.6 GB when it was stopped.
Its first iterations follow those of run 21's route, which came to one
marker after 16 iterations (202 min). This one was not run to its end,
so the fourth round has no final database and no sign-off run yet.
