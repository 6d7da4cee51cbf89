==========================================================================
Runs 28 to 31: the repaired RTL laid out again, partition first
==========================================================================

The build folder with the databases of runs 10 to 27 was gone, so the
repaired RTL (``10e9ed0``, the four repairs of ``18_rtl_repairs.rst``) is
laid out from synthesis. The partition comes first, since the top's
stages read its timing views. Run 28 is the partition at the flow of
commit ``fca05b7``; run 29 tried the top's stages on views of run 28's
global-route database; run 30 tried wider repair margins at the
partition's global route and was dropped; run 31 is the routed repair
round of ``flow/are_port/eco.tcl`` on run 28's route. Figures are from the stage logs under
``build/are_port/logs`` and ``build/are_top/logs`` and their reports.

Run 28, the partition
=====================

Synthesis gave 40,934 cells (run 10's RTL: 40,969), and the scan swap
8,843 flops. Slack at SS in mode func, on estimated parasitics before
routing and extracted after it:

.. code-block:: text

   stage                        setup WNS   setup TNS    hold WNS
   placement                     +13.7 ps      0.0 ps     +8.6 ps
   clock tree                    -16.0 ps    -76.7 ps     +4.1 ps   (1,265 hold delay cells)
   global route, before repair  -108.0 ps  -18,268 ps    -18.0 ps
   global route, repaired         -3.2 ps     -5.6 ps    +14.8 ps
   route, extracted              -32.6 ps   -374.7 ps     +6.9 ps

The detailed route (6 threads) took 119 minutes and came to no marker at
its sixth iteration (18,078, 2,632, 1,958, 97, 1, 0). After the clock tree
the worst paths run from the crossbar port's ``send_ptr`` through the
queue read and the grant decision to ``u_link_tx.pending``. After the
route they run from ``u_slot_table.xbar_slot`` through ``place4077``, a
BUFx6f that drives 53 loads of the decoded slot select across 40 by
13 um: its far pins read 360.8 ps of slew against the limit of 320, where
the global route's estimate had read 263.1 ps, and the OA22x2 behind the
farthest pin takes 190.5 ps. The repair stage then stopped: no stronger
buffer met the slew limit on that net, and the stage's routed repair was
off.

Run 29, the top on the partition's global-route views
=====================================================

To try the top's stages on the repaired RTL before the partition was
routed, the top was built in a scratch folder on timing views and an
abstract written from run 28's global-route database (a one-off session,
placement parasitics, one corner a session; not part of the flow). A
first attempt on the views that CI's early run uses, written from the
placed partition, stopped making sense at the clock tree: the placed
partition has no tree, so its view gives the clk pin 2,167.9 fF, and the
tree stage put 363 root and 137 branch delay buffers in to balance
arrivals of 5.9 ns at the partition pins. On the global-route views
(9.3 fF at the clk pin):

.. code-block:: text

   synthesis                 61,008 cells (run 23's RTL: 60,933)
   placement                 68,408 instances, setup +2.0 ps, hold +11.2 ps, 6.7 min
   clock tree                16 root and 6 branch delay buffers, registers 367.3 ps after the
                             partition pins (375.9 wanted); before repair setup -265.9 ps,
                             hold -126.9 ps; after setup -82.6 ps, hold -37.5 ps,
                             972 hold delay cells, 73,451 instances, 12.5 min
   global route              16.1 min, no overflow; before repair setup -83.0 ps,
                             hold -34.6 ps; after setup -58.6 ps (TNS -111.0 ps),
                             hold -17.0 ps, 61.6 min in all

The worst setup paths at the global route are those of the earlier runs,
from ``m_axis_tready`` into the stream output. The 555 ps bound of the
STATUS crossing also bounds a scan hop from a crossbar source counter to
``apb_prdata[10]/SI``: -57.9 ps after the tree, on a 54.6 fF net at
674 ps of slew, and +116.0 ps once the global route's repair had buffered
that net. The synchronizer first stages of the STATUS code meet the bound
by 389 ps or more.

Run 30, wider margins at the partition's global route
=====================================================

From run 28's clock tree, the global-route repair kept a quarter of the
slew limit free (10% in run 28) and repaired setup to a 25 ps margin on
the estimate. A first try that also set a fanout limit of 24 put 3,350
buffers into 482 nets and took setup to -848 ps before timing repair; it
was stopped. Without the fanout limit the repair inserted 57 buffers in 28
nets for slew, and setup repair then left -26.0 ps (TNS -317.7 ps) and
hold +14.8 ps, worse than run 28's -3.2 ps, with the worst paths again
from ``send_ptr`` to ``u_link_tx.pending`` (a BUFx10 of 32 loads and
146.3 ps to its far NAND2 on the way). Its route was stopped in its first
iteration, and the global route keeps run 28's margins (commit
``a1f4a44``).

Run 31, the routed repair round on run 28's route
=================================================

The routed repair round (``flow/are_port/eco.tcl``, commit ``3f760ed``)
is on: when the extracted wires leave setup, hold or a slew that no
stronger driver mends, it repairs slew (10% margin), setup (10 ps margin)
and hold on those wires, legalizes only new and resized cells, drops every
signal wire and routes every net again from a fresh global route, as the
top's fourth round does. A trial of its edit session on run 28's routed
database in a scratch folder took setup from -32.6 to +7.8 ps and left
hold at +6.9 ps, on the extracted wires with the new nets unextracted;
the make rule then ran the round on run 28's databases (restored from
copies, their stamps brought up to date with the content of the flow
files). In the make rule's session (12 threads) the edit read setup
+7.8 ps and hold +6.9 ps again; the global route of every net read
-3.8 ps and +4.0 ps on its estimate, and the detailed route came to no
marker at its sixth iteration (18,137, 2,737, 1,854, then 1, 1, 0) after
79.2 minutes. The final stage counts 96,961 instances with fill, and the
views of the three corners were written from it.

``signoff run signoff/are_port.toml --only timing`` on run 31's final
database (``build/signoff/are_port.timing``):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 7 pins over; worst u_xbar_port.g_entry[0].stored_flit[41]$_DFF_P_/SI
                0.3378 ns (at most 0.32), _41752_/B2 0.3306 ns (at most 0.32)
           fail slew/shift/SS: the same 7 pins
   PASS  corners      11 of 11 items passed
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.03517 ns (at least 0), u_add_path.g_lanes4.second$_SDFF_PN0_/QN
                to u_add_path.g_lanes4.g_lane[0].u_add.align_small[8]$_DFFE_PP_/D;
                28 of 18022 endpoints miss, by 0.5338 ns in all

Hold is met at both corners in both modes. The route of every net moved
the misses rather than removing them: the worst setup path now runs
through ``place4432``, a BUFx6f with 69 loads and 58.9 fF, in the adder
lanes, where run 28's ran through the slot table's 53-load select. Both
are nets of many loads whose far pins come out slower once routed than
the repair's estimate said. The partition is not signed off on the
repaired RTL; the top's stages on its views were started (placement:
68,395 instances, setup +2.0 ps) and stopped with the session, and run
again on the partition's next views.
