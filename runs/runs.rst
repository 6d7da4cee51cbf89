======
Runs
======

Each run that decided something is listed below, newest last, with the
commit of the RTL and of the flow that made it. Slack is at the SS corner
in mode ``func`` with 5% OCV and 30 ps setup uncertainty, on estimated
parasitics before routing. A dash means the stage did not produce the
figure.

==== ========== =========== ============ ========= ========== ======== ======== ====== ============ ==========================
Run  Level      RTL         Flow         Stage     WNS (ps)   TNS (ps) Hold(ps) DRC    Area (um2)   Record
==== ========== =========== ============ ========= ========== ======== ======== ====== ============ ==========================
01   are_port   f0fc79e     uncommitted  synthesis n/a        n/a      n/a      n/a    7,333        01_first_synthesis.rst
02   are_port   f0fc79e     uncommitted  placement -220.1     -177,520 16.5     n/a    n/a          02_port_placement.rst
03   are_port   28f1bcb     453d64a      placement 7.9        0        7.4      n/a    7,530        02_port_placement.rst
04   are_port   28f1bcb     453d64a      clock     1.0        0        4.7      n/a    8,404        02_port_placement.rst
05   are_top    28f1bcb     b33b345      placement -140.9     n/a      11.5     n/a    n/a          03_top_placement.rst
06   are_port   43382a3     next commit  sign-off  3.4        0        1.8      1,206  6,938        04_port_signoff.rst
07   are_top    f642903     e5856c2      placement 0.7        0        11.6     n/a    n/a          03_top_placement.rst
08   are_port   f642903     3616e9f      sign-off  0.03       0        2.8      0      7,012        05_port_eco.rst
09   are_top    f642903     f2aaf13      placement 0.9        0        11.6     n/a    n/a          this page
10   are_port   f642903     f2aaf13      sign-off  0.6        0        3.3      0      7,012        05_port_eco.rst
11   are_top    f642903     502c34b      global rt -63.8      -79.3    -13.4    n/a    n/a          06_top_route.rst
12   are_top    f642903     502c34b      route     n/a        n/a      n/a      6,655  n/a          06_top_route.rst
13   are_top    f642903     927aff9      global rt -56.4      -90.6    -21.9    n/a    n/a          06_top_route.rst
14   are_top    f642903     927aff9      route     n/a        n/a      n/a      270    n/a          07_top_hot_spot.rst
15   are_top    f642903     d4b549e      global rt -43.9      -95.1    -61.8    n/a    n/a          07_top_hot_spot.rst
16   are_top    f642903     4582f5f      signoff   -54.1      -904.2   -24.2    52     99,764       08_top_routed.rst
17   are_top    f642903     6dd66d1      signoff   -71.5      -799.2   -23.9    1      99,784       09_top_eco.rst
18   are_top    f642903     08fd0a1      signoff   -64.7      -414.5   -41.4    232    100,160      10_top_eco2.rst
19   are_top    f642903     1740a28      eco sess. -42.7      -49.1    10.0     n/a    100,217      12_top_eco3.rst
20   are_top    f642903     9c5afc2      route     n/a        n/a      n/a      703    n/a          13_top_eco3_route.rst
21   are_top    f642903     6056756      signoff   -78.5      -853.5   -5.9     1      100,218      14_top_eco3_full_route.rst
22   are_top    f642903     73e5987      eco sess. 3.9        0        5.4      1,287  100,298      15_top_eco4.rst
23   are_top    f642903     d4db9f0      signoff   -7.4       -26.1    -14.8    0      100,304      16_top_eco4_route.rst
24   are_top    f642903     90e16ab      eco sess. 12.7       0        -9.4     37,580 100,314      16_top_eco4_route.rst
25   are_top    f642903     uncommitted  route     n/a        n/a      n/a      950    n/a          17_top_eco5_held_route.rst
26   are_top    f642903     b39fdbf      eco sess. 12.7       0        -9.4     14,435 100,314      17_top_eco5_held_route.rst
27   are_top    f642903     06b00d3      route     n/a        n/a      n/a      39,342 n/a          17_top_eco5_held_route.rst
28   are_port   10e9ed0     fca05b7      route     -32.6      -374.7   6.9      0      8,172        19_relayout.rst
29   are_top    10e9ed0     fca05b7      global rt -58.6      -111.0   -17.0    n/a    n/a          19_relayout.rst
30   are_port   10e9ed0     3f760ed      global rt -26.0      -317.7   14.8     n/a    8,184        19_relayout.rst
31   are_port   10e9ed0     a1f4a44      signoff   -35.2      -533.8   met      0      n/a          19_relayout.rst
32   are_port   10e9ed0     3649ad8      route     -5.4       -8.3     6.1      0      8,173        20_port_rounds.rst
33   are_port   10e9ed0     0ee1fc4      route     n/a        n/a      n/a      51     8,173        20_port_rounds.rst
34   are_port   10e9ed0     383337d      eco sess. 5.5        0        6.1      148    8,173        20_port_rounds.rst
35   are_port   10e9ed0     4b19c2d      signoff   4.4        0        7.5      0      8,173        20_port_rounds.rst
36   are_port   10e9ed0     1d6499d      signoff   4.4        0        7.2      0      8,173        20_port_rounds.rst
37   are_port   10e9ed0     b21dd33      signoff   4.4        0        7.2      0      8,173        21_rebuild.rst
38   are_top    10e9ed0     b21dd33      global rt -50.8      -94.0    -4.4     n/a    n/a          21_rebuild.rst
==== ========== =========== ============ ========= ========== ======== ======== ====== ============ ==========================

Run 05 gives the top's own clk-to-clk paths; its stage report was
dominated by scan inputs, which the func SDC now bounds. Global route of
run 05 had no overflow on any layer. Area is the
standard-cell area that OpenROAD reports (``Design area``), macros
excluded; run 01 gives Yosys's area of the mapped netlist, macros
included. At the top, OpenROAD's figure counts the six partitions as
well: of run 23's 100,304 um2, sign-off's figures give 86,933 um2 to the
partitions and 13,165 um2 to the top's own cells.

Runs 08 and 10 are whole sign-off runs, whose slack is signoff's on
extracted parasitics (setup at SS, hold at FF). Run 09 placed the top on
the views of the routed partition (68,245 instances). Run 11 built the
top's clock tree: the partitions' clock pins are driven from their own
branch and the top's registers are delayed by 16 buffers at the root and 6
on the branch, so that they see the clock 374.4 ps after the partition
pins (375.9 ps wanted), at about 1,073 ps of insertion at SS. Its repair
after the tree left setup at -63.8 ps and hold at -53.6 ps, with 1,140
hold delay cells; the row gives its figures after global route and its
repair. Run 12 is the detailed route of run 11, stopped unfinished; its
DRC column counts the router's markers after its last finished iteration.
Run 13 rebuilt the top through make on run 10's views, with half of M2
and a third of M3 taken from the global router.
Run 14 is the detailed route of run 13, stopped unfinished in its
fifteenth iteration; its DRC column counts the router's violations after
its last finished iteration. Run 15 placed the top again with the tree and
repair buffers moved out of overfull bins.
Run 16 is the detailed route of run 15 (bounded at ten iterations), its
final database and GDS, and the top's first whole sign-off run; its DRC
column counts the router's markers after its last iteration, and its
slack is sign-off's on extracted parasitics (setup at SS, hold at FF, mode
func).
Run 17 is an ECO round on run 16's routed database (shift-mode clock
balance, slew and timing repair, and the router again), its final
database and GDS, and the top's second whole sign-off run; its DRC
column counts the router's markers, and its slack is sign-off's (setup
at SS, hold at FF, mode func).
Run 18 is a second repair round on run 17's routed database (shift-mode
hold, link port buffers, clock leaf buffers, slew repeaters, functional
repair), its route in a session of its own bounded by hand at five
iterations, its final database and GDS, and the top's third whole sign-off
run; its DRC column counts sign-off's routing markers, and its slack is
sign-off's (setup at SS, hold at FF, mode func).

Run 19 is a third repair round on run 18's routed database, one session
a mode and corner with the clock gates timed as sign-off times them; its
slack is the SS session's after repair, on extracted wires with the
changed nets estimated from placement (setup), and the FF session's (hold,
mode func). None of its three routes finished, so it has no final
database or sign-off run.

Run 20 is the route of run 19's repair, with guides that follow the
routed wires (``wire_guides.py``) and a global route of its own for the
nets without wires; its DRC column counts the router's markers after its
last finished iteration (the tenth of its second round), when it was
stopped unfinished, so it has no final database or sign-off run either.

Run 21 is the third repair round again, with its FF hold repair seeing
setup at SS, routed from no wires: the densest bins padded, a global
route of every net and a detailed route of every net, its final database
and GDS, and the top's fourth whole sign-off run; its DRC column counts
the router's markers after its last iteration, and its slack is
sign-off's (setup at SS, hold at FF, mode func).

Run 22 is the fourth repair round on run 21's routed database and its
extracted wires: its slack is the edit session's after its repairs
(setup at SS, hold at the worse of SS and FF, mode func), and its DRC
column counts the router's markers after iteration 8 of the route of
the changed nets with every other wire kept, which was stopped
unfinished; it has no final database or sign-off run.

Run 23 is the fourth repair round's route of every net from a fresh
global route, run to its end (no marker after 14 iterations), its final
database and GDS, and the top's fifth whole sign-off run; its DRC column
counts the router's markers after its last iteration, and its slack is
sign-off's (setup at SS, hold at FF, mode func).

Run 24 is the edit session of a fifth repair round on run 23's routed
database and its extracted wires: its slack is the session's after its
repairs (setup at SS, hold at the worse of SS and FF, mode func); its
route of 2,164 nets with every other wire kept ended its first
iteration at 37,580 markers and was stopped; it has no final database.

Run 25 is the fifth round's changed nets (run 24's edit) routed with
every other wire held as special wiring (``eco_route_held.py``, its
first form); its DRC column counts the router's markers after iteration
16, and it stopped before writing its database (DRT-0300).

Run 26 is the fifth round's edit session again, with two clock leaf
buffers, and its held routes: its slack is the edit session's after its
repairs (setup at SS, hold at the worse of SS and FF, mode func), and
its DRC column counts the router's markers after the fifth iteration
of the second held pass, which was stopped; it has no final database or
sign-off run.

Run 27 is the fifth round's first held pass again, freeing the held
nets whose M2 or M3 wires cross the round's own cells; its DRC column
counts the router's markers after iteration 2, and it was stopped in
iteration 3.

The RTL repairs after run 27, with their tests before and after, are in
``18_rtl_repairs.rst``; they are simulation and model runs.

Runs 28 to 30 lay the repaired RTL out again from synthesis
(``19_relayout.rst``). Run 28 is the partition's main flow to its route;
its row gives the extracted slack after the route (setup at SS, hold at
the worse corner, mode func), and its DRC column the router's markers
after its last iteration; its repair stage stopped, so it has no final
database. Run 29 is the top through global route and its repair, on
timing views written from run 28's global-route database in a scratch
folder, to try the top's stages on the repaired RTL; no later stage reads
it. Run 30 is the partition again from run 28's clock tree with wider
global-route repair margins, dropped after its global route; its row
gives the global route's slack after repair. Run 31 is the routed repair
round on run 28's route, with every net routed again; its slack is
sign-off's (``--only timing``, setup at SS, mode func), its hold column
says that hold is met at both corners in both modes, and its DRC column
counts the router's markers after its last iteration. Runs 32 to 34
(``20_port_rounds.rst``) are further rounds on run 31's route: run 32's
row gives the extracted slack after its route of every net, with hold at
the worse of SS and FF; run 33's DRC column the router's markers when it
was stopped; run 34's row the edit session on extracted wires, and its
DRC column the markers after the first iteration of its route. Run 35 is
run 34's edit with every net routed again on the kept guides, its final
database and its whole sign-off run, which failed only ir; its slack is
sign-off's (setup at SS, hold at FF, mode func) and its DRC column the
router's markers after its last iteration. Run 36 is the same with supply stacks
added at the rails' dead ends before the route; its whole sign-off run
gave SIGNOFF PASS.

Run 37 (``21_rebuild.rst``) is the partition built again by make from
synthesis at commit ``b21dd33``, after the build folder was lost; every
stage repeated the figures of runs 28, 31, 32 and 36 to the digit, and its
whole sign-off run gave SIGNOFF PASS with run 36's figures. Run 38 is the
top from synthesis on run 37's views; its row gives the global route's
slack after repair; its first repair round's route stopped on pins
without access point four times and gave up.

The IR reports of the final databases of runs 10 and 17 at 1.25 times
peak power, with the drop maps, are in ``11_ir_reports.rst``.
