=============================================================
Peak-workload IR reports on the final databases (runs 10, 18)
=============================================================

``make ir-reports`` analysed the final databases of run 10
(``build/are_port/6_final.odb``) and run 18 (``build/are_top/6_final.odb``)
with OpenROAD's ``analyze_power_grid``, one session a level
(``flow/ir/drop.tcl``). Each instance draws its power on the workload run
from sign-off's power table (``power/instances.tsv`` of
``build/signoff/are_port`` and ``build/signoff/are_top``), each register
file 3.0 mW, and each partition inside the top its own workload power
(29.94 mW), all times the peak-to-workload ratio of 1.0012 that
``scripts/peak_activity.py`` measured (``runs/10_top_eco2.rst``) and times
1.25. The partition is fed over its M6 supply pins and the top at the 132
bump points of each rail on M9.

Results
=======

The worst drop of each level and rail and their sum are listed below
(``build/ir-reports/summary.txt``). Run 17's top gave the same worst drops
(2.169% and 2.048%) at 265.72 mW; run 18 adds the link port buffers and
their rows, rails and stacks in the outer channels, and the top's load is
266.52 mW.

.. code-block:: text

   Level     Rail    Load mW  Worst mV  Worst %  Avg mV    x (um)    y (um)  Instance
   are_port  VDD       37.47     4.476    0.710   0.579   123.390    55.350  clkbuf_3_7_0_clk_regs
   are_port  VSS       37.47     4.630    0.735   0.729    81.756    42.660  clkbuf_0_clk_regs
   are_top   VDD      266.52    13.665    2.169   2.349    94.743    53.190  u_port_xn
   are_top   VSS      266.52    12.903    2.048   2.287   452.439    53.190  u_port_zn

   Rail   are_port %  are_top %   Sum %   Sum mV  Limit %  State
   VDD         0.710      2.169   2.880   18.141      3.0  within
   VSS         0.735      2.048   2.783   17.533      3.0  within

   IR-REPORTS PASS

The figures of ``scripts/ir_peak.py``, which scales sign-off's drops by
1.25 and the same ratio, and those of this analysis are compared below.

============ ============================ ==================
Rail         ir_peak.py (sign-off x 1.25) ``make ir-reports``
============ ============================ ==================
VDD, sum     2.875%                       2.880%
VSS, sum     2.780%                       2.783%
============ ============================ ==================

The partition's figures equal sign-off's times 1.25. At the top the
partitions draw 29.94 mW here against sign-off's 30.01 mW, and the bump
sources are 1.8 um squares against sign-off's 2.0 um. Which of the two
gives the 0.004 points was not isolated.

The top's worst drops lie at the partitions, which the solver sees as one
load each at their M6 pins, in the west and east columns (``u_port_xn``,
``u_port_xp``, ``u_port_zn``, ``u_port_zp``). The middle column sits
lower. In the partition the worst drops are at clock buffers next to the
fourth register file.

.. image:: are_top_ir_drop.png

.. image:: are_port_ir_drop.png

The maps show the worst VDD drop of the instances in each 0.54 um bin.
Every partition and register file is filled with the drop at its own
load.

Cause and fix
=============

The first session of the top gave 0.62% on VDD. ``set_layer_rc`` reads
M8's and M9's resistance in the session's units, and without
``set_cmd_units -resistance kOhm`` the value was taken in ohms, so both
layers came out a thousand times too good. With the units set, as
``flow/are_top/ir.tcl`` does, the top gave 2.166%.

Track shares
============

The share of tracks that supply metal takes is in
``build/ir-reports/grid_tracks.txt``, for M1 to M9 and each region, against
the limits of the specification's section Layers and straps. Signal wires
in the final DEFs run on M2 to M6 in the partition and M2 to M7 in the top.
The shares of the specification's layers are listed below.

=================== ====== ========= ======= =====================
Region              Layer  Taken     Limit   As built (spec)
=================== ====== ========= ======= =====================
partition, core     M5     7.3%      15%     9.8%
partition, core     M6     11.5%     15%     11.5%
partition, macros   M5     13.6%     15%     13.7% to 13.8%
partition, macros   M6     12.6%     15%     12.6%
top, spine          M5     6.5%      10%
top, spine          M6     11.2%     10%
top, spine          M7     18.2%     20%
top, keep-out bands M6     11.4%     10%
top, partitions     M7     36.7%     20%
top, channels       M3     2.4%
top, channels       M5     2.1%
top, channels       M6     8.4%
top, channels       M7     15.8%
=================== ====== ========= ======= =====================

Run 18's outer channels hold the port buffers' rows with their rails, M3
straps and stacks to the M6 straps; the specification sets no share
there. The run's first ``make ir-reports`` stopped with ``no track of M1
crosses region channels``: the spine was taken as the span of every row,
which the channel rows now widen to the whole core. ``flow/ir/straps.tcl``
now takes the span of the rows between the two rows of partitions, and the
spine's shares equal run 17's.

Three shares are over the limits. Over the partitions, the top's M7 pairs
stand at 3.2 um on purpose (``flow/are_top/grid.tcl`` plans 36%), which the
specification's 20% does not allow for. In the spine and the bands, M6
takes 11.2% and 11.4% when a track counts as taken within the minimum
spacing of a strap, where the grid script's plan counts the strap's own
width (10 of 101 tracks). A track is taken here over the length where a
minimum-width wire would break the spacing, so the partition's M5 over the
whole core reads 7.3% against the floorplan check's 9.8%, which counts a
track touched anywhere in the region.

Runs and checks
===============

The whole target, with the stand-in ratio of 1.0, took 7 min 1 s of wall time at 4 threads, with a peak of
4.6 GB in the top's session (``/usr/bin/time -v``). A trial session of the
top with the same script took 5 min 44 s alone, and the partition's took
about 40 s. The target failed as it
should with ``PEAK_RATIO`` unset, with a database path that does not
exist, and (through ``scripts/ir_reports.py`` on a copy) with a log whose
worst-case line was removed and with the limit set to 2.8%.

Not checked: the register files' 3.0 mW
is an estimate since they have no power view, and the partition's own
analysis takes its M6 pins as ideal supplies, so the sum adds the two
worst drops as the specification shares the limit between the levels.
