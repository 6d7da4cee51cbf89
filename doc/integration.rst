=============================
Abaco-ARE Integration Notes
=============================

.. sectnum::

Design
======

Abaco-ARE is handed to chip integration as one hard block, ``are_top``. It
holds six copies of the hardened port partition ``are_port``, each with
four fakeregfile_128x64 register files, and the top's own logic in a spine
between the two rows of partitions. Unless a figure names another run, it
comes from the final databases of run 10 (partition) and run 17 (top),
through their sign-off runs or the script named with it. The partition is
signed off and the top is not (section Open items).

The two levels are listed below.

=========== ============ ===================== ======================== ==========================
Level       Module       Outline (um)          Instances                Blocks inside
=========== ============ ===================== ======================== ==========================
top         ``are_top``  546.912 x 312.390     299,504 with fill        six ``are_port``
partition   ``are_port`` 168.750 x 85.860      44,893 placed cells      four fakeregfile_128x64
=========== ============ ===================== ======================== ==========================

The partitions are placed as listed below, with the origin at the die's
south-west corner (``flow/are_top/floorplan.tcl``). The south row is
mirrored about the horizontal axis, so that the outer long edge of each
partition, which carries its link pins, faces the die edge.

=============== =================== ============
Instance        Lower left (um)     Orientation
=============== =================== ============
``u_port_xp``   10.368, 216.270     R0
``u_port_yp``   189.216, 216.270    R0
``u_port_zp``   368.064, 216.270    R0
``u_port_xn``   10.368, 10.260      MX
``u_port_yn``   189.216, 10.260     MX
``u_port_zn``   368.064, 10.260     MX
=============== =================== ============

The spine spans y = 96.120 to 216.270 um. The channels are 10.098 um
between the columns and at the east edge, 10.368 um at the west edge and
10.260 um at the north and south edges. The partitions route signals on
M2 to M6, and the top routes on M2 to M7, of which only M7 passes over a
partition. M8 and M9 carry the supply alone. Each level's abstract
obstructs the layers that the level uses over the area that it occupies,
which for the top is M1 to M9 over the whole outline.

Pins
====

The signal pins of the top are on the west, north and south edges, as
listed below. The supply enters through the bumps (section Supply).

======== ==================================================================== ======= ======
Edge     Ports                                                                Pins    Layer
======== ==================================================================== ======= ======
west     ``clk``, ``pclk``, ``tck``, the resets, ``s_axis_*``, ``m_axis_*``,  722     M4
         ``apb_*``, ``tms``, ``tdi``, ``tdo``, ``test_mode``, ``scan_en``,
         ``scan_in``, ``scan_out``
north    link ports of ``xp``, ``yp``, ``zp``                                 1,752   M5
south    link ports of ``xn``, ``yn``, ``zn``                                 1,752   M5
east     none                                                                 0
======== ==================================================================== ======= ======

West pins lie within the spine's span (y = 97.12 to 215.27 um). Each link
pin lands on the die edge straight above or below the partition pin of the
same name, on the same layer and width, so that its wire crosses the
10 um channel straight. No top-level cell lies between a link pin and its
partition (section Open items).

The partition's pins are listed below by edge. They lie on M5 at a pitch
of four tracks (0.192 um), and ``clk`` and ``rst_n`` sit at the middle of
the outer edge (``clk`` at x = 84.49 um). The supply pins are the M6
straps, 13 VDD and 12 VSS, each 0.288 um wide across the whole core.

============ ==================================================================== ======
Edge         Ports                                                                Pins
============ ==================================================================== ======
outer long   ``clk``, ``rst_n``, ``link_rx_*``, ``link_tx_*``                     586
inner long   ``xbar_in_*``, ``xbar_out_*``, ``cfg_*``, ``ctl_*``, ``mbist_*``,    676
             ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
============ ==================================================================== ======

Clocks
======

Clock inputs
------------

The block has three clock inputs on the west edge, each asynchronous to
the others: ``clk`` at 900 MHz, ``pclk`` at 100 MHz and ``tck`` at
100 MHz. With ``test_mode`` at 1 the two clock multiplexers give ``tck`` to
the core and APB trees, and ``clk`` and ``pclk`` are unused.

The core clock's multiplexer stands near the middle of the spine, at
(265.5, 156.1) um in run 17. A hub at the middle column drives the top's
register tree and a separate branch to the six partition pins. That branch
ends in one feed buffer at the spine's edge for each partition, whose wire
crosses the partition on M7 to its ``clk`` pin at the outer edge. The top's
registers are delayed until they see the clock one partition insertion
after the partition pins, so that the registers on both sides of each
crossbar and control path are clocked together.

Insertion
---------

The clock arrivals measured on each level are listed below, from the clock
pin of that level. The sign-off figures are means over the port registers
of the clock, which are the points that the port budgets count from.

=============================================== ========= ========= ========= ===============================
Point                                           SS (ps)   TT (ps)   FF (ps)   Run
=============================================== ========= ========= ========= ===============================
partition, 1,257 port registers, from its       337.2     251.2     203.1     run 10 database, partition
``clk`` pin                                                                   sign-off
top, the six partition ``clk`` pins             698.5               423.2     run 11 clock stage (SS), run 16
                                                                              route (FF)
top, all core registers                         1,072.8                       run 11 clock stage
top, 536 ``clk`` port registers                 972.1     728.1     585.9     run 17 sign-off
top, 65 ``pclk`` port registers                 881.4     649.7     511.1     run 17 sign-off
top, 22 ``tck`` port registers, mode func       1,056     786.7     626.9     run 17 sign-off
=============================================== ========= ========= ========= ===============================

The partition's port registers therefore see ``clk`` about 1.04 ns after
the die's pin at SS (698.5 ps to the partition pin and 337.2 ps inside
it). The run 11 figures are on placement parasitics. Run 15 built its tree
with the same script, runs 16 and 17 kept that tree, and run 17's clock
round changed only the ``pclk`` and ``tck`` trees.

Port budgets
------------

Each budget below is the delay outside the block, set as both the input
and the output delay (``constraints/are_top.func.sdc`` and
``constraints/are_top.shift.sdc``). It counts from the port register nearest
the mean clock arrival of its clock (``at_mean_arrival``), not from the
clock pin, so a launch or capture outside the block must be aligned with
the arrivals above. The minimum delay is 0 on all ports.

======================================== ========= ========== ============================================
Ports                                    Clock     Budget     Note
======================================== ========= ========== ============================================
``link_*``                               ``clk``   400 ps     link layer at the die edge
``s_axis_*``, ``m_axis_*``               ``clk``   560 ps
``apb_*``                                ``pclk``  4.5 ns
``tms``, ``tdi``                         ``tck``   4.0 ns
``tdo``                                  ``tck``   2.0 ns     launched on the falling edge of ``tck``
``scan_in``, ``scan_out``                ``tck``   4.0 ns     carry no data in mode func
all data ports, mode shift               ``tck``   4.0 ns
``rst_n``, ``presetn``, ``trst_n``       none      1,111 ps   to the synchronizers (10 ns in mode shift),
                                                              hold not checked
======================================== ========= ========== ============================================

The partition's budgets are 440 ps on its link pins (the die's 400 ps,
plus 40 ps for the channel wire and a port buffer), 400 ps on the other
pins in mode func and 4.0 ns in mode shift (``constraints/are_port.*.sdc``).

Timing views
============

``make handoff`` writes the hand-off set of each level into
``build/handoff/are_port/`` and ``build/handoff/are_top/``, copies the IR
reports into ``build/handoff/ir-reports/`` and writes
``build/handoff/MANIFEST.txt``. The manifest records the commit, the final
databases read with their sha256, and the size and sha256 of every file.
The files of each level are listed below.

=============================== =====================================================================
File                            Contents
=============================== =====================================================================
LEVEL.gds                       final GDS, the top's with the partition's GDS merged
LEVEL.lef                       abstract, with the used layers obstructed
LEVEL_ss.lib, _tt, _ff          timing model of mode func, one OpenROAD session a corner
LEVEL.v                         netlist without fill, decap and tap cells
LEVEL.pg.v                      netlist with supply pins, all cells
LEVEL_ss.spef, _tt, _ff         parasitics, three copies of one extraction
LEVEL.func.sdc, .shift.sdc      the constraints of each mode, copied
LEVEL.MODE.written.sdc          the same constraints written back, each budget with its reference pin
LEVEL.MODE.ports.txt            clock and constant value of each port in the mode
LEVEL.func.model.sdc            the SDC that the model was written from
LEVEL.scan_chains.txt           chains with their ports, lengths and flop order
=============================== =====================================================================

Each model is written by ``write_timing_model`` from the final database and
SPEF in mode func with propagated clocks (``flow/handoff/views.tcl``, and
``flow/are_port/views.tcl`` for the partition). Each corner has an OpenROAD
session of its own, because with several corners loaded each model takes
the slow delays. The SDC is read without its ``set_driving_cell`` lines,
which the model would otherwise count into each arc, and is read again
once the clocks are propagated, so that each port budget takes its
reference pin. The top's model reads the partition's model of the same
corner. No model is written for mode shift.

The models leave the SDC's 5% early and late derates out: the
partition's FF model written with them equals, byte for byte, the one
written with them unset. Setup and hold constraints at the input pins
are therefore those of an underated path inside the level, while an
integrator's derates reach only the model's delay arcs. At the
partition's link input ``link_rx_flit[44]`` at FF the model's hold
constraint is 137.9 ps where flat timing asks for 154.0 ps, 16.1 ps more
(``runs/15_top_eco4.rst``). ``flow/are_port/view_derate.tcl`` measures,
for each input, how much slack the derates take inside the partition
(20.8 to 24.2 ps of hold at FF) and ``scripts/view_derate.py`` adds it to
a model's constraints; the models that ``make handoff`` writes are made without
it. Each port budget's reference pin is the register nearest the mean
clock arrival of the netlist at hand, so a budget timed on the flat
netlist (partitions' registers included) starts later than on the top's
netlist alone: 18.8 ps at FF for the link inputs.

ASAP7 has one set of extraction rules, so the three SPEF files of a level
are equal and the corners differ in the cell libraries alone. The register
file has a typical timing view only, which all corners use, so figures
at SS and FF on paths through the macros are estimates. The copied SDC
files source ``/opt/signoff/sdc.tcl``, which is installed with the sign-off
command, for ``at_mean_arrival``. The written files hold the budgets after
that procedure has chosen their reference pins and read without it.

Supply
======

Bumps
-----

The bump sites are computed from the die size by
``flow/are_top/bumps.tcl`` and listed below. The layout ends at the M9
straps and holds no pads, so the pads and their connection to M9 are
drawn in chip integration. The abstract shows the supply straps only where they
meet the die edge.

=============================== ===========================================================
Item                            Value
=============================== ===========================================================
pitch                           50 um in both directions
pad                             16 x 16 um, centred on the site
sites                           11 columns x 6 rows, 66 in all, centred on the die
first site (column 0, row 0)    (23.456, 31.195) um
net                             VDD where column + row is even, VSS elsewhere
bumps of each rail              33
straps under a pad              two M9 straps of its net (2.0 um, pairs at 6.25 um)
sign-off sources                4 points on M9 a bump, 132 a rail
current of a bump               12.8 mA at 1.25 times peak power
=============================== ===========================================================

Sign-off feeds each bump at the crossings of its M9 and M8 straps under the
pad (``signoff/are_top.bumps.toml``, written by
``scripts/bump_sources.tcl``). The derivation of the array and the straps
is in the Abaco-ARE Specification, section Power grid.

IR drop budget
--------------

The static drop may be at most 3% of 0.63 V per rail at 1.25 times peak
power, counted from the bump source points to the cells, so the drop in
bumps, package and board is outside it. The drops of the two levels add,
and the limit is shared out as listed below (the locked limits
``ir_drop_pct`` of ``signoff/are_port.limits.toml`` and
``signoff/are_top.limits.toml``, at the workload's power). The measured
figures are sign-off's, with the top's run drawing the six partitions'
current through its grid.

=========================== ========= ========== ========== ======================================
Level                       Limit     VDD        VSS        Source
=========================== ========= ========== ========== ======================================
partition                   0.6%      0.568%     0.587%     sign-off ir, run 10, at 30.01 mW
top                         1.8%      1.729%     1.634%     sign-off ir, run 17, at 212.7 mW
sum at the workload         2.4%      2.297%     2.222%
sum at 1.25 x 1.0012        3.0%      2.875%     2.780%     ``scripts/ir_peak.py``
=========================== ========= ========== ========== ======================================

The ratio of peak to workload power, 1.0012, is measured by
``scripts/peak_activity.py`` on the sign-off reports of runs 10 and 17.
Each register file counts at the 3.0 mW that the Abaco-ARE Specification
fixes (section Power grid), since it has no power view.

The set also holds the peak-workload IR reports of ``make ir-reports``,
which runs OpenROAD's ``analyze_power_grid`` on both final databases with
each instance drawing 1.25 times its workload power times the ratio given
as ``PEAK_RATIO``. For each level and rail they give the voltage at every
instance's supply pin (``LEVEL_RAIL.voltage.csv``), a drop map and the
worst locations, together with the straps (``LEVEL_grid.tsv``), the loads
(``LEVEL_power.tsv``), the strap shares of the tracks (``grid_tracks.txt``)
and the sum of both levels (``summary.txt``). Made with the measured ratio of
1.0012 on runs 10 and 17, they read a sum of 2.879% on VDD and 2.783% on
VSS, with the top's worst drop at the supply pins of ``u_port_xn``
(``runs/11_ir_reports.rst``).

Keep-out
========

The 40 x 40 um keep-out for the thermal sensor and process monitor lies at
(343.015, 136.195) to (383.015, 176.195) um, centred on the channel between
the middle and east columns and on the spine's height. It carries a
placement blockage and routing obstructions on M1 to M7, and the rows that
cross it are split around it, so that no cell, tap or rail is made inside.
In run 17 only supply straps cross it, 14 shapes on M8 and 13 on M9. The
wires of ``u_port_zp`` and ``u_port_zn`` pass it on M4 and M6 in the bands
above and below. The block has no pins for the sensor or the monitor.

Scan
====

The block has 52 scan chains, each from a ``scan_in`` bit to the
``scan_out`` bit of the same number on the west edge. Chains 8p to 8p + 7
lie in the partition of port p (``xp``, ``xn``, ``yp``, ``yn``, ``zp``,
``zn`` as 0 to 5), and chains 48 to 51 in the top. No chain crosses a
partition boundary. The chains are listed below, from the chain files of
run 10 and run 17.

=========== ======= ================ ========== ====================
Chains      Count   Flops a chain    Flops      Shift at 100 MHz
=========== ======= ================ ========== ====================
0 to 47     48      1,100 or 1,101   52,830     11.0 us
48 to 51    4       3,652 or 3,653   14,611     36.5 us
=========== ======= ================ ========== ====================

A load or an unload is a shift in mode shift, with ``test_mode`` and
``scan_en`` held at 1 and ``tck`` at up to 100 MHz. While ``test_mode`` is
1 the three reset synchronizers hold their outputs released, so no reset
acts on the chains. There is no capture mode, and the 3,653 cycles of the
longest chain set the time of a load. The scan flops (SDFHx1, SDFHx2 and
SDFHx3 of the kit) have only an inverting output, so a bit leaves a chain
inverted when the chain holds an odd number of flops. ``scan_out`` is
defined once its whole chain has been shifted in.
``scripts/scan_shift.sh`` shifted a random pattern for 3,909 cycles through
all 52 chains of the final netlists of run 10 and run 17, and all chains
passed.

TAP and memory BIST
===================

The TAP follows IEEE 1149.1 with a 4-bit instruction register, as
specified in the Abaco-ARE Interface (section TAP and memory BIST).
``tms`` and ``tdi`` are sampled on the rising edge of ``tck``, and ``tdo``
changes on the falling edge and is 0 outside Shift-IR and Shift-DR. The
instructions are listed below.

============== ====== ======== ======================================================
Instruction    Code   DR bits  Use
============== ====== ======== ======================================================
IDCODE         0001   32       0x1ABE0001, selected after a TAP reset
MBIST_CTRL     0010   1        Update-DR with 1 requests the test of all 24 macros
MBIST_STATUS   0011   26       bit 0 done, bit 1 refused, bits 25:2 fail
BYPASS         1111   1        also selected by the codes not listed
============== ====== ======== ======================================================

The memory BIST runs March C- with a solid and a checkerboard background
on the four macros of each partition in parallel, at core speed. It is
run as follows.

#. Hold ``test_mode`` and ``scan_en`` at 0 with ``clk`` running, and make
   sure that no collective runs (``STATUS.busy`` is 0).
#. Reset the TAP with ``trst_n`` or with five ``tck`` cycles at ``tms`` 1,
   and move to Run-Test/Idle.
#. Load MBIST_CTRL into the instruction register, shift a 1 into its data
   register and pass Update-DR.
#. Load MBIST_STATUS and scan it, LSB first, until ``done`` (bit 0) is 1.
   A one-bit scan reads ``done`` alone. The test takes about 2,700 core
   cycles.
#. Scan all 26 bits. With ``done`` at 1 and all fail bits at 0, the 24
   macros passed. Fail bit 2 + 4p + k names macro k of the partition of
   port p. ``refused`` (bit 1) means that the request met a running
   collective.

``done`` stays at 1 until the next request, and a START while the test
runs is refused. The test overwrites the partial-sum buffers.
``scripts/mbist_netlist.sh`` ran this sequence through the TAP on the
final netlists of run 10 and run 17, and saw ``done`` 2,635 core cycles
after the request with no fail bit set.

Resets
======

Each clock domain has an active-low reset, listed below. Each reset is
asserted asynchronously and released through a two-stage synchronizer of
its clock, and the other flops take it synchronously from that
synchronizer. Each clock must therefore run while its reset is asserted,
for at least the minimum length.

=========== ========= ================ ====================================================
Reset       Clock     Minimum length   Release
=========== ========= ================ ====================================================
``rst_n``   ``clk``   16 cycles        two cycles after the pin rises, and two more for the
                                       partitions and the local endpoint
``presetn`` ``pclk``  4 cycles         two cycles after the pin rises
``trst_n``  ``tck``   4 cycles         two cycles after the pin rises
=========== ========= ================ ====================================================

The three resets are independent, and no order of assertion or release is
required between them. A reset of one domain alone has the effects given in
the Abaco-ARE Interface (section Resets), and the testbench run ``resets``
applies each alone and all three together at their minimum lengths. The
link layers at the die edge must share ``rst_n``, since the port returns
its receive credits only after its own reset. After a core reset of any
node, software aborts the collective on every node before it starts the
next one, as the Abaco-ARE Interface (section Collective identifier) asks.

Open items
==========

The partition's whole sign-off run on the database of run 10 gave SIGNOFF
PASS. The top is not signed off. Its whole sign-off run on run 17 passed
23 checks and left the items below open, each a row of
``signoff/pending``.
The hand-off set is built from run 17's routed database while they stand.

=================== ==========================================================================
Item                Run 17
=================== ==========================================================================
routing             one router marker, an M4 wire 0.07 um from the keep-out's M4 obstruction
                    at (343.0, 154.1) um
drc                 376 M4.W.3 markers on the register files' M4 supply pins, which sign-off
                    does not draw inside a merged partition, and
                    ``scripts/drc_blackbox_pins.py`` stands in and passes
slack               setup -71.5 ps (func, SS), hold -23.9 ps (func, FF) and -15.7 ps (func,
                    SS), hold in mode shift -228.0 ps (SS) and -128.0 ps (FF)
clocks              clock slew 179.7 ps at TT on 3 pins against 60 ps
electrical          19 pins over 320 ps at SS, and 3,504 link ports that meet a partition
                    pin with no buffer between
flat timing         hold -86.8 ps (func, SS) from the partitions' output registers to the
                    spine registers, and -39.5 ps (func, FF)
keep-out bands      M4 at 75.3% and 69.5% and M6 at 54.5% and 55.6% against 50%, with no
                    overflow (run 15 global route)
record              no row of the top in ``runs/signoff.csv`` until a whole run passes
=================== ==========================================================================

Buffers for the link ports in rows added to the outer channels exist as
the stage ``make pbuf-are_top``. It was run on a copy through global route
only, and the final stage does not read it. Two strap shares of the top,
the spine's M6 and M7 over the partitions, are also over the limits of the
Abaco-ARE Specification (section Layers and straps).
