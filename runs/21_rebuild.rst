==========================================================================
Runs 37 and 38: both levels laid out again from synthesis
==========================================================================

The build folder with the databases of runs 28 to 36 was gone (a new
machine), so nothing of the partition's run 36 or of the top's started
flow was left but the committed files. Run 37 lays the partition out
again from synthesis by make at commit ``b21dd33``; run 38 is the top
from synthesis on run 37's views. Figures are from the stage logs under
``build/are_port/logs`` and ``build/are_top/logs`` and from the sign-off
run's report.

Run 37, the partition from synthesis
====================================

``make THREADS=12 eco2-are_port``, then ``make THREADS=12 eco3-are_port``
and the final stage, then ``make -j4 THREADS=4 views-are_port
gds-are_port`` and ``make THREADS=6 signoff-are_port``, all at commit
``b21dd33``. Every stage gave the figures of the run that first made it,
to the digit, although runs 28 to 36 ran their stages at 6, 8 and 12
threads: the flow repeats exactly at any pinned thread count.

.. code-block:: text

   stage                 figures (the same in the run named)             ended    run
   synthesis             40,934 cells                                    14:32    28
   placement             setup +13.7 ps, hold +8.6 ps, 43,147 instances  14:34    28
   clock tree            setup -16.0 ps, TNS -76.7 ps, hold +4.1 ps,     14:37    28
                         1,265 hold delay cells
   global route          before repair -108.0 ps, after -3.2 ps,         14:41    28
                         hold +14.8 ps
   route                 markers 18,078, 2,632, 1,958, 97, 1, 0          15:11    28
                         (30.0 min at 12 threads; 119 min at 6 in run 28)
   first routed round    edit +7.8 ps, hold +6.9 ps; global route        15:48    31
                         -3.8 ps; markers 18,137, 2,737, 1,854, 69,
                         1, 1, 0 (35.3 min)
   second routed round   edit +10.3 ps, hold +6.7 ps; global route       16:28    32
                         -8.4 ps; markers 18,966, 2,786, 1,900, 105,
                         6, 3, 3, 0 (38.8 min)
   size-up round         extracted -5.4 ps, sized +5.5 ps, the same      17:13    34, 36
                         five cells; 9 of 9 supply stacks at run 36's
                         spots; markers 18,948, 2,790, 2,053, 76, 4,
                         4, 0 (32.0 min)
   final stage           96,970 instances with fill                      17:14    36
   views, GDS            three corners, one a session                    17:15

The whole sign-off run (``build/signoff/are_port``, 1,248 s at 6
threads) gave **SIGNOFF PASS**, 29 checks, with run 36's figures: setup
+4.4 ps (func, SS), hold +10.4 ps (SS), +11.3 ps (TT), +7.2 ps (FF) in
both modes, IR drop 0.366% on VDD (2.31 mV at ``place4409``) and 0.559% on
VSS (3.52 mV at ``delaybuf_7_clk``), power 30.01 mW, 40,930 synthesized
cells, and the same five mutant survivors. From synthesis to views took
2 h 43 min of wall time, 11 minutes of it a stop between two make
commands.

Run 38, the top from synthesis on run 37's views
================================================

``make THREADS=8 final-are_top`` at commit ``b21dd33``, started at 17:25
on run 37's views (routes at 12 threads, as the rules set). Its first
stages gave the figures of the start made after run 36 on the same views
(no run number, no database kept):

.. code-block:: text

   synthesis             61,008 cells                                    17:26
   floorplan             die 546.912 x 312.390 um, 3,504 link pins,      17:26
                         14,617 scan flops
   placement             before repair setup -102.7 ps, after +2.0 ps,   17:30
                         hold +11.2 ps, 68,399 instances
   clock tree            16 root and 6 branch delay buffers, registers   17:38
                         at 1,051.7 ps, partition pins at 682.9 ps;
                         before repair setup -265.7 ps, hold -127.1 ps;
                         after setup -81.8 ps (TNS -372.8 ps), hold
                         -23.1 ps, 1,202 hold delay cells, 73,676
                         instances
   global route          8.7 min, no overflow; before repair setup       18:18
                         -83.3 ps (TNS -1,746.6 ps), hold -21.5 ps;
                         after setup -50.8 ps (TNS -94.0 ps), hold
                         -4.4 ps; routed tracks of the keep-out's bands
                         M4 87.4% (south) and 79.6% (north), M6 63.1%
                         and 60.7%; 39.6 min in all
   route                 iteration 0 only, as the rule bounds it:        18:49
                         56,022 markers, 29.9 min, 31 GB
   clock balance         APB branch 31 buffers (registers at 1,032.5 ps  18:51
                         against the core's 1,024.7 ps), TAP branch 32
                         (1,030.5 ps), 69 insertions written

The 555 ps bound from ``clk`` to ``pclk`` that the STATUS crossing relies
on was read once, in a scratch session on the global route's database
with placement estimates at SS (``report_checks -from clk -to pclk``):
the first stages of the STATUS code's synchronizers meet it by 399.1 ps
and more, and the worst path under the bound is a scan hop from a
crossbar source counter to ``apb_prdata[10]/SI`` at +120.7 ps, through
six repair buffers. It is not yet timed on routed wires.

The first repair round (``make eco-are_top``) then added 7 slew
repeaters and repaired setup to -37.4 ps (TNS -135.4 ps) and hold to
0.0 ps on the main route's extracted wires, and routed 5,002 nets again.
Its route stopped four times on pins without access point (DRT-1231),
each time further into its first iteration (at 0, 3, 7 and 13 minutes),
on 3, 2, 2 and 1 register data or scan pins of untouched nets, which the
next try unroutes as well; after the fourth the rule gave up (19:49), so
run 38 has no routed repair round. The rule now allows eight tries
(``flow/are_top.mk``, ``route_rounds``); it has not been run with them.
