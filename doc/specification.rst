=============================
Abaco-ARE Specification
=============================

.. sectnum::

Design
======

Abaco-ARE is the in-network allreduce engine of the torus fabric router. It
reduces a vector of FP32 or BF16 elements across the torus by recursive
doubling along X, then Y, then Z, and returns the reduced FP32 vector to the
local endpoint. The block is built in ASAP7 with a 900 MHz core clock, as six
copies of one hardened port partition under one top, with about 156,000
placed instances and 24 fakeregfile_128x64 macros (128 words of 64 bits, one
read and one write port).

The levels of the design are listed below.

=========== ============ ============================== ============== ========
Level       Module       Instances                      Estimate       Macros
=========== ============ ============================== ============== ========
partition   ``are_port`` ``u_port_xp``, ``u_port_xn``,  23,000 each    4 each
                         ``u_port_yp``, ``u_port_yn``,
                         ``u_port_zp``, ``u_port_zn``
top         ``are_top``  one                            18,000 own     none
=========== ============ ============================== ============== ========

The number of adder lanes in a partition is the package constant
``ADDER_LANES``. It was planned at 8 and is set to 4. The first synthesis
mapped the partition to 46,662 cells at 8 lanes and 44,172 at 4 (after the
first timing fixes, 49,276 and 44,172), against the estimate of 23,000, so 4
is the count nearest the estimate. Both counts are about twice the
estimate: the flops (about 9,100, as planned) come with far more logic than
the plan allowed for. With 4 lanes, lane k serves both elements of macro k
over two cycles, so a partition adds one FP32 flit every two cycles, four
elements a cycle, and the block adds 24 elements a cycle when all six ports
are busy. The flit rate scales as lanes/8. No count other than 4 or 8 is
allowed, because lanes 2k and 2k+1 serve the two elements of macro k and any
other count leaves a macro without a lane. A BF16 flit holds 16 elements
and covers two FP32 flits, so it takes four cycles in the lanes.
``are_port`` is instantiated with no parameter override, and each copy
learns its port number and steps from its configuration inputs.

The ports, link protocol, registers, TAP instructions and reset effects are
specified in the Abaco-ARE Interface, which this document does not repeat.

Clocks, modes and resets
========================

Clocks
------

The block has three clock inputs, each asynchronous to the others. Their
use in each mode is listed below.

======== ========== ================================== ================================
Clock    Frequency  Mode ``func``                      Mode ``shift``
======== ========== ================================== ================================
``clk``  900 MHz    core logic, partitions, macros     replaced by ``tck``
``pclk`` 100 MHz    APB register file                  replaced by ``tck``
``tck``  100 MHz    TAP and MBIST request and status   scan shift clock of all chains
======== ========== ================================== ================================

Two ``are_clock_mux`` instances at the top select ``tck`` for the core tree
and for the APB tree when ``test_mode`` is 1. Each partition has one clock
input ``clk``, driven from the core tree. Setup uncertainty is 30 ps and hold
uncertainty 8 ps on all clocks in both modes.

Modes
-----

The two modes are set by static pins, as listed below.

========= ============= =========== ============================================
Mode      ``test_mode`` ``scan_en`` Purpose
========= ============= =========== ============================================
``func``  0             0           normal operation, memory BIST through the TAP
``shift`` 1             1           scan load and unload at 100 MHz
========= ============= =========== ============================================

There is no capture mode. In ``shift`` the reset synchronizers hold their
outputs released, so that the chains shift through the control flops.

Resets
------

Each clock domain has its own active-low reset (``rst_n``, ``presetn`` and
``trst_n``). Each is asserted asynchronously and released through an
``are_reset_sync`` in its own domain, two cycles after the pin rises. The
synchronized core reset reaches the partitions as a synchronous reset through
a register pipeline in the top, so that it meets timing across the die.
Only control flops are reset. Datapath registers and the macros hold
unknown values until they are written, and each is qualified by a valid
bit or a slot state that is reset.

The minimum lengths are 16 ``clk`` cycles for ``rst_n``, 4 ``pclk`` cycles
for ``presetn`` and 4 ``tck`` cycles for ``trst_n``. The core reset needs the
most cycles because it must also clear the reset pipeline to the partitions
and the link layers, which share ``rst_n``.

A reset of one domain alone has the effects stated in the Abaco-ARE
Interface (section Resets). The design carries them out as follows.

* ``rst_n`` alone clears the queues, slots, credits, grant counts and the
  sequencer. The link layers reset with the core, so both ends of each
  credit loop start again with 8 credits and no flit is in flight. Flits of
  the aborted collective that are still in the network are dropped later by
  their collective identifier. The core side of the START and MBIST request
  handshakes returns to idle and drops a request that was pending. The APB
  side sees ``busy`` fall through the status synchronizers.
* ``presetn`` alone returns the registers to their reset values. A running
  collective continues with the configuration that it copied at START, and
  ``STATUS`` shows the core's state again within four ``pclk`` cycles. A
  START whose request the core has not yet synchronized is withdrawn. One
  that the core has taken runs, and the core lowers its acknowledge when it
  sees the request fall.
* ``trst_n`` alone resets the TAP to Test-Logic-Reset with IDCODE selected.
  A pending MBIST request is withdrawn, and a running BIST finishes in the
  core domain.

No port accepts a transfer while the logic behind it is in reset.
``s_axis_tready``, all ``rx_credit``, all ``tx_valid`` and
``m_axis_tvalid`` are held at 0 by the reset pipeline until the partitions
and the local endpoint are out of reset. An access in the first cycle after
a reset ends is served normally.

Clock domain crossings
----------------------

Signals that cross between domains use the schemes listed
below. ``are_sync`` is the only two-flop synchronizer.

=============================== ============ =======================================================
Signals                         Direction    Scheme
=============================== ============ =======================================================
START, ABORT request            pclk to clk  four-phase request and acknowledge through ``are_sync``
configuration registers         pclk to clk  held stable while ``busy``, copied by the core after the
                                             request is synchronized
``STATUS`` flags                clk to pclk  ``are_sync`` on each of busy, done, error and refused
``STATUS.dropped``              clk to pclk  Gray-coded saturating count, ``are_sync`` on each bit
MBIST request                   tck to clk   four-phase request and acknowledge through ``are_sync``
MBIST done, refused             clk to tck   ``are_sync``
MBIST fail flags                clk to tck   held stable once done, read after done is synchronized
=============================== ============ =======================================================

Operation
=========

Schedule
--------

A collective reduces along X, then Y, then Z. A dimension of ring size 2^k
takes k steps, and a dimension of size 1 is skipped. In step i of a
dimension the node swaps its partial vector with the partner at ring
distance 2^i, through the + port if bit i of its coordinate is 0 and the -
port if it is 1. Steps are numbered from 0 across the dimensions, so all
nodes give the same number to the same exchange. A port can serve several
steps of one collective, consecutive or not. Node 5 of an X ring of 8, for
example, uses -X for step 0, +X for step 1 and -X again for step 2.

The sequencer derives each partition's configuration from ``COORD`` and
``RING`` at START. ``cfg_nsteps`` is the number of steps on the port,
``cfg_steps`` lists them in ascending order, and ``cfg_next`` gives the port
of the following step for each entry, or 6 (the local endpoint) for the last
step. A port serves at most four steps, since only one dimension uses it.

Data flow
---------

The vector moves in flits of 256 bits. The own partial of step 0 is the
input vector from ``s_axis``, and the own partial of a later step is the
sum of the step before it. Each slot of a step receives two operands, the
node's own partial from the crossbar and the partner's partial from the
link, in either order. The first operand is written into the slot. The
second is added to it in the lanes, and the sum goes through the crossbar to
the port of the next step, or to ``m_axis`` after the last step. A sum whose
next step is on the same port also goes through the crossbar, so that it
arrives as an ordinary operand and is checked against the slot state.

The own partial is copied to the transmitter as it leaves the crossbar input
queue, and is sent to the partner once the partner has granted its slot.

Reservations and grants
-----------------------

Every operand is sent only into a slot that its destination has already
reserved for it, over the link and over the crossbar alike. Each port
reserves its slots in one order that all nodes share: by flit index, and
within one flit index by step. Because all nodes follow the same order,
the oldest flit in flight always holds the slots that it still needs, and
no queue holds a flit that cannot drain.

Reservations reach the link partner as grant counts. Each link flit carries
the count of new reservations for one step (``gstep``, ``gcount``), and
counts are kept separately for each step in flits of that step, so two
partners that serve different sets of steps agree on each slot. The
receiving port adds each count to its granted total for the step and sends
the own partial of flit f once that total exceeds f (f + 1 for a BF16 flit).

Reservations reach the other partitions and the local endpoint through the
top. Each partition reports one reservation a cycle on ``ctl_resv_valid``
and ``ctl_resv_step``, and the top registers these and broadcasts them on
``ctl_grant_valid`` and ``ctl_grant_step``. A partition that sends sums of
step s to port q counts the reservations of step s + 1 that port q reports,
and sends flit f once that count exceeds f. The local endpoint counts step 0
in the same way.

Link layer and credits
----------------------

The link pins join each port to its adjacent link layer at the die edge,
not to the partner node. The link layer forwards each flit to the partner
of its step by the routing of the torus, so a partner several hops away
needs no path through the engine. Credits run only between a port and its
link layer, with 8 credits in each direction, so the receive queue of a port
has one sender.

Transmitter
-----------

The transmitter sends a data flit when it holds a link credit and its
oldest waiting own partial is granted. A data flit carries grants of its own
step only, because the link layer delivers it to the partner of that step.
Grants of other steps travel in grant-only flits. A grant-only flit is sent
whenever grants are pending and no data flit can leave in that cycle, even
while data waits for a grant. Without that rule two partners that each wait
for the other's grant would both hold their grants back. A grant-only flit
also goes ahead of data when 8 or more grants of another step are pending,
to bound the wait of that step's partner. Of several pending steps the
lowest goes first, with at most 15 grants in one flit.

Sums that cannot leave
----------------------

The lanes never stall on the crossbar. A sum that cannot leave at once is
written back into its own slot and sent from there later. This happens when
the slot of the next step is not yet reserved, when the crossbar source
buffer is full, or when an earlier flit of the same step has not yet left.
The last condition keeps the sums of each step leaving their port in flit
order, so the result stream on ``m_axis`` is in flit order with ``tlast`` on
flit ``LENGTH - 1``. A read that sends a written-back sum wins over a read
for an add, so that written-back sums cannot be starved by a steady stream of
second operands.

Collective identifier and abort
-------------------------------

Software writes the same collective identifier on all nodes and a new one
for each collective. A port drops a link flit whose identifier does not
belong to the running collective, returns its credit and, where the
Abaco-ARE Interface says so, sets ``STATUS.error``. While the port is idle,
grants carried by flits of the next collective are kept, so a node that
starts later than its partner loses no grants. ABORT and ``rst_n`` free all
slots and clear the granted totals.

Protocol models
---------------

The slot protocol is checked by two Murphi models before the RTL. The
message model (``model/are_message.m``) holds two neighbouring nodes, each
with the two ports of one dimension and the crossbar between them, and
stands in for the partners of the other steps with abstract senders. It runs
at the smallest size at which requests collide: two slots, two link
credits, a two-entry transmit wait queue and a three-flit vector, with
either nodes 5 and 4 of an X ring of 8 or nodes 0 and 1 of a ring of 4.
It reports an error for any message that a state does not expect, and
checks the operands of each sum, one slot for each flit of a step, an
empty engine after the last result and that each run completes. Switches
restore the plan's first crossbar rule and grant-only rule, under which the
model must find the deadlocks of the design review record. The pipeline model (``model/are_pipeline.m``) holds one
partition's S1 to S5 with the slot table and the buffer ports, cycle by
cycle, with only the stalls and bypasses of section Partition. ``make model``
runs both outside CI.

Partition
=========

Units
-----

The partition holds the five units of the engine and two more for test and
the crossbar, as listed below.

======================== ===================== ===================================================
Unit                     Module                Function
======================== ===================== ===================================================
link receiver            ``are_link_rx``       input register at the pins, 8-entry receive queue,
                                               credit return, meta decode, unpack, BF16 widening,
                                               drop of stale and unexpected flits
slot reservation table   ``are_slot_table``    128 slot states, reservation in the shared order,
                                               grant counts, first or second operand, hazard check
partial-sum buffer       ``are_psum_buffer``   four ``are_sram_128x64``, elements 2k and 2k+1 in
                                               macro k, one slot a word
adder lanes              ``are_fp32_add``      ``ADDER_LANES`` three-stage FP32 adders
transmitter              ``are_link_tx``       data and grant-only flits, link credit counter,
                                               granted totals, output register at the pins
crossbar port            ``are_xbar_port``     input register and 8-entry input queue, source
                                               buffer credits, registered output
memory BIST              ``are_mbist``         March C- of the four macros at core speed
======================== ===================== ===================================================

Pipeline
--------

Operands enter the pipeline from two inputs, the link receiver and the
crossbar port. The stages of an operand that arrives second are listed
below, with the cycle counted from the link input pins.

======= ====== ==================================================================
Stage   Cycle  Work
======= ====== ==================================================================
S0      1      link input register (crossbar input register on the other input)
S1      2      queue output, unpack, slot state lookup, hazard check and bypass
               select, buffer read address
S2      3      buffer read data (218 ps from the macro clock), operand select,
               classify, exponent compare and swap
S3      4      alignment shift with sticky bit, significand add
S4      5      normalize, round, flush, result register
S5      6      crossbar output register, or write-back into the buffer
======= ====== ==================================================================

The receive queue and the crossbar input queue sit between S0 and S1, and a
flit passes an empty queue without delay. The hazard check and bypass select
take one cycle (S1), as the architecture fixes. A first operand updates its
slot state in S1 and is written into the buffer from S2. S2 to S5 never stall.

Buffer ports, stalls and bypass
-------------------------------

The buffer has one read and one write port, shared by both inputs and the
sending of written-back sums. Conflicts are resolved in S1, and the input
that loses holds its operand in S1 for the cycle while its queue absorbs the
flits behind it. The outcomes are those of the Abaco-ARE Interface (section
Crossing and resource conflicts). The users of each port, in order of
priority, are listed below.

=========== =============================================================================
Port        Users, highest priority first
=========== =============================================================================
write       write-back of a sum from S5, first operand from the link, first operand
            from the crossbar
read        read to send a written-back sum, second operand from the link, second
            operand from the crossbar
=========== =============================================================================

A first operand on one input and a second operand on the other use
different ports and proceed together. Two operands of the same slot in the
same cycle take the link operand as the first and the crossbar operand as
the second, and the sum is formed from the two inputs without a buffer read
or write.

The hazard check compares each input's slot with the other input's slot and
with the writes still in flight, from S1 to S5. A second operand whose
first operand is written in the same or a later cycle than its own read
takes the write data through the bypass instead of the read data. Because
same-port sums return through the crossbar, a first operand always comes from
an input register and its data exists when the second operand reaches S1,
so the bypass never stalls. A read to send takes a written-back sum from
the S5 write register in the same way when the write-back is still in
flight.

A read to send is issued only when the next slot is reserved, a crossbar
source buffer credit is held for the sum, and no earlier flit of its step
waits. It moves down S2 to S5 beside the lanes and leaves in S5.

Number formats
==============

Every sum is the IEEE 754 binary32 sum of exactly two operands, rounded to
nearest even. Subnormal inputs are taken as zero with their sign, subnormal
results are flushed to zero with their sign, and a NaN result is always the
canonical quiet NaN ``0x7FC00000``. BF16 inputs are widened to FP32 by
appending 16 zero bits before the flush. Results leave the block as FP32 in
both formats. The Abaco-ARE Interface (section Number format) gives the
cases that verification needs.

With a fixed NaN and flushed subnormals, FP32 addition is commutative bit
for bit. Both partners of a step add the same two values, so they hold
identical sums, and after the last step all nodes hold the same bits.
The combining order is fixed by the schedule, since addition is not
associative.

The adder splits the work over S2 to S4. S2 classifies the operands, flushes
subnormal inputs, compares magnitudes and swaps them so that the larger
comes first. S3 shifts the smaller significand right with guard, round and
sticky bits and adds or subtracts. S4 normalizes, rounds, flushes and
selects infinity or NaN. Massive cancellation can only occur when the
exponents differ by at most one, so it takes a separate exact path in S4
without rounding.

Top
===

The top holds the crossbar, the collective sequencer, the APB3 register
file, the local endpoint, the TAP with the MBIST controller, the two clock
multiplexers (``are_clock_mux``) and the reset synchronizers
(``are_reset_sync``). Its units are listed below.

====================== =================== =========================================================
Unit                   Module              Function
====================== =================== =========================================================
crossbar               ``are_xbar``        seven sources to seven destinations, 4-entry source
                                           buffer for each source, round-robin arbiter and
                                           credit counter for each destination
collective sequencer   ``are_sequencer``   configuration of each partition, START, ABORT, done
                                           and error collection, reservation broadcast
register file          ``are_apb_regs``    APB3 registers in the ``pclk`` domain
local endpoint         ``are_local_port``  ``s_axis`` source to the step 0 port, ``m_axis``
                                           output queue of 8 flits
TAP and MBIST control  ``are_tap``         IEEE 1149.1 TAP with IDCODE, BYPASS, MBIST_CTRL and
                                           MBIST_STATUS, start of all six partitions, done and
                                           fail collection
====================== =================== =========================================================

The crossbar sources are the six partitions and the local input stream, and
its destinations are the six partitions and the local output stream. A flit
takes three registers from a partition's ``xbar_out`` pins to another's
``xbar_in`` pins: the source buffer at the source partition's edge of the
spine, the registered 7:1 multiplexer of the destination, and an edge
register at the destination partition. Each arbiter serves its sources in
round-robin order, so no source waits more than six cycles while the
destination holds a credit.

The local endpoint sends the flits of ``s_axis`` to the port of step 0, each
once that port has reserved its slot, and drops flits whose ``tuser``
differs from ``COLL_ID``. It passes the sums of the last step to ``m_axis``
through its output queue, which returns crossbar credits like a partition.

Test
====

Scan
----

Every functional flop is scanned, except the TAP, the first stage of each
synchronizer and the reset synchronizers. Flops use synchronous reset,
since no ASAP7 scan flop has an asynchronous one. Scan flops replace the
flops after the floorplan, and the chains are stitched by placement after
global placement. The chain counts and estimated lengths are listed below.

=========== ======= ============= ============== ======================
Level       Chains  Flops         Flops a chain  Load at 100 MHz
=========== ======= ============= ============== ======================
partition   8       about 10,000  about 1,250    12.5 us
top         4       about 14,000  about 3,500    35 us
=========== ======= ============= ============== ======================

The top's estimate counts its crossbar registers. The seven source buffers
of 4 flits of 281 bits (flit, tag, destination and valid) take about 7,900
flops, and the multiplexer registers, the edge registers and the 8-flit
output queue of the local endpoint about 5,700. The top's chains therefore
set the load time. With the multiplexers and the buffers of the spine's long
wires, the top is likely to exceed its estimate of 18,000 instances, and the
first synthesis will show by how much. Each chain begins and ends at its own ``scan_in`` and
``scan_out`` pin, and no chain crosses a partition boundary.

Clock gates
-----------

Clock gates are ``are_clock_gate`` wrappers around ICGx1_ASAP7_75t_R. They
gate the wide data registers that load on an enable, such as queue entries,
source buffer entries and pipeline data registers. The test enable of every
gate is ``scan_en``, so gated flops shift in mode ``shift``.

Memory BIST
-----------

Memory BIST runs on all 24 macros at core speed, started and read through
the TAP (Abaco-ARE Interface, section TAP and memory BIST). Each
partition's ``are_mbist`` runs March C- (10 operations a word) over its four
macros in parallel, first with a solid and then with a checkerboard
background. Two passes of 1,280 operations take 2,560 cycles, about 2,700
with the start and the handshakes. Each partition reports done and one fail
flag for each macro. The BIST drives the macro ports through the same
wrappers as the function, so the test covers the paths that the function
uses.

Floorplan
=========

Partition
---------

The partition is a 2:1 rectangle at 54% starting utilization, counted as
cells and macros over the core at the floorplan, with every flop already
taken as its scan flop (SDFHx1_ASAP7_75t_R, 0.3645 um2). The derivation is
shown below. The first synthesis replaces the cell figures, and the outline
follows from them by the same steps.

============================================ ===========================
Item                                         Value
============================================ ===========================
flops (queues, pipeline, slot table)         10,000 x 0.3645 = 3,645 um2
other cells, 0.080 um2 average               13,000, 1,045 um2
cells                                        4,690 um2
macros, 8.36 x 33.6 um each                  4 x 280.9 = 1,124 um2
cells and macros                             5,814 um2
core at 54%                                  10,767 um2
2:1 outline                                  147 x 73 um (54.2%)
============================================ ===========================

Data flows from the outer long edge (link) to the inner long edge
(crossbar). The four macros stand in one row across the middle of the
partition, one in each quarter of its width and centred in its height, each
with its pin edge facing its two adder lanes. The lanes of each quarter
form a column from the receiver at the outer edge to the crossbar port at
the inner edge, and the transmitter sits at the outer edge beside the
receiver. Each macro keeps a 2 um halo for the hold buffers on its
pins.

The pins are placed on M5 on both long edges. Flit bits 64k+63 to 64k of
the link and crossbar buses are placed in quarter k, above or below the
macro that holds them. The partition's pins are listed below by edge.

============ ==================================================================== ======
Edge         Ports                                                                Pins
============ ==================================================================== ======
outer long   ``link_rx_*``, ``link_tx_*``                                         584
inner long   ``clk``, ``rst_n``, ``xbar_in_*``, ``xbar_out_*``, ``cfg_*``,        678
             ``ctl_*``, ``mbist_*``, ``test_mode``, ``scan_en``, ``scan_in``,
             ``scan_out``
============ ==================================================================== ======

The inner pins stay within the first 132 um of the edge from the partition's
west end. In the middle column the last 15 um lie over the keep-out, and
pins there would add wires to the bands beside it. ``clk`` and ``rst_n`` sit
at the middle of the inner edge, since both come from the spine.

Top
---

The top places three partitions along the north edge (``xp``, ``yp``,
``zp``, west to east) and three along the south (``xn``, ``yn``, ``zn``).
The south row is mirrored about the horizontal axis, so that each outer long
edge faces the die edge and the partitions of one dimension face each other
across the spine. The plain channels between partitions and from a
partition to the die edge are 10 um, within the limit of 12 um. The spine
between the rows holds the top's logic, with the local endpoint, register
file, TAP and clock multiplexers at its west end. The crossbar's
multiplexers are centred near x = 207 um, the mean position of the seven
ports that they serve (the six partition centres and the local endpoint).

The 40 x 40 um keep-out for the thermal sensor and process monitor sits
east of the crossbar, across the channel between the middle and east
columns, centred in the spine's height. No cells and no routing on M1 to M7
are placed in it. Only the wires of ``zp`` and ``zn`` pass it, one
partition's inner pins in each band. The top can cross a partition only on
M7, which is vertical, so these wires run on M4 and M6 in the bands above
and below the keep-out. The band height is derived below.

=================================================== =============================
Item                                                Value
=================================================== =============================
``xbar_in_*`` (valid, flit, tag, credit)            279
``xbar_out_*`` (valid, flit, tag, dest, credit)     282
``cfg_*``                                           52
``ctl_*``                                           39
``mbist_*``, ``test_mode``, ``scan_en``             8
``scan_in``, ``scan_out``                           16
``clk``, ``rst_n``                                  2
wires through one band                              678
M4 and M6 tracks (20.83 + 15.63)                    36.46 per um
half of them, less M6 straps at 10% (1.56)          16.67 per um
band height, 678 / 16.67 = 40.7 um                  41 um
spine (band, keep-out, band)                        41 + 40 + 41 = 122 um
=================================================== =============================

The die follows from the partitions, the channels and the spine. Its width
is 3 x 147 + 4 x 10 = 481 um and its height 2 x 73 + 2 x 10 + 122 = 288 um.
The first outline is listed below, with the origin at the die's south-west
corner.

============================================= ============= ======= ===============
Item                                          x (um)        y (um)  Size (um)
============================================= ============= ======= ===============
die                                           0             0       481 x 288
south row (``xn``, ``yn``, ``zn``), mirrored  10, 167, 324  10      147 x 73 each
spine                                         0             83      481 x 122
keep-out                                      299           124     40 x 40
north row (``xp``, ``yp``, ``zp``)            10, 167, 324  205     147 x 73 each
============================================= ============= ======= ===============

The die's pins are listed below by edge.

======== ===================================================================== =======
Edge     Ports                                                                 Pins
======== ===================================================================== =======
west     ``clk``, ``rst_n``, ``s_axis_*``, ``m_axis_*``, APB, TAP,             722
         ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
north    link ports of ``xp``, ``yp``, ``zp``                                  3 x 584
south    link ports of ``xn``, ``yn``, ``zn``                                  3 x 584
east     none                                                                  0
======== ===================================================================== =======

West pins are placed on M4 and M6 within the spine's span (y = 83 to
205 um). Link pins are placed on M5 at the same x as the partition's link
pins, so that each link wire crosses the 10 um channel straight.

Clocking
========

The core clock enters on the west edge, passes the core clock multiplexer at
the west end of the spine and drives the top's tree. The top's tree reaches
the top's registers and the ``clk`` pin of each partition. Each partition
has its own tree from that pin, built in the partition run, and the top
balances its leaves against the partition's insertion delay from the
partition's timing model. The registers on the two sides of each
crossbar and control path, the partition's pin registers and the top's edge
registers, then see the same clock arrival within the port skew that sign-off
allows. Clock wires are routed on M5 and M6 for their lower resistance.

The macro clock pins are on the partition's register tree and balanced with
the flops of S1 and S2, since the read path of 218 ps leaves little margin
for skew between the read address register and the macro.

The APB tree is small and confined to the west end of the spine. ``tck``
drives the TAP directly and both trees through the multiplexers in mode
``shift``, where all trees run at 100 MHz.

The port budgets are listed below. Each budget is the delay outside the
level, applied as both the input and the output delay. The die's budgets for
the link, stream and APB ports are the project's targets, and the others
follow from them.

====================================== ========= ========== =================================
Ports                                  Clock     Budget     Basis
====================================== ========= ========== =================================
die ``link_*``                         ``clk``   400 ps     link layer at the die edge
die ``s_axis_*``, ``m_axis_*``         ``clk``   560 ps     local endpoint
die ``apb_*``                          ``pclk``  4.5 ns
die ``tms``, ``tdi``                   ``tck``   4.5 ns
die ``tdo``                            ``tck``   2.5 ns     launched on the falling edge,
                                                            leaves 2.5 ns inside the die
die ``scan_in``, ``scan_out``          ``tck``   4.5 ns     mode ``shift``
partition ``link_*``                   ``clk``   450 ps     die budget and the 10 um channel
partition ``xbar_*``, ``cfg_*``        ``clk``   555 ps     half the period, registers at
                                                            both ends
partition ``ctl_*``, ``mbist_*``       ``clk``   555 ps     as above
partition ``scan_in``, ``scan_out``    ``clk``   4.5 ns     mode ``shift``
====================================== ========= ========== =================================

``test_mode`` and ``scan_en`` are constant in each mode. The resets are
bounded at one period of their clock to their synchronizer.

Power grid
==========

Power estimate
--------------

The peak workload is FP32 flits back to back on all six ports with random
data, with every lane and macro busy each cycle. It is estimated at 220 mW
at the SS corner, including 72 mW for the 24 macros. Each macro is counted
at exactly 3.0 mW, since it has no power view. Sign-off reads a run-time
copy of the kit's Liberty view with every power group and the leakage
removed, and ``[power] macro_mw`` adds 3.0 mW to each macro. The split of
the estimate is shown below, with the logic shared by instance count. The
first power run replaces these figures.

==================== ========== ========= ===========================
Part                 Logic      Macros    Total
==================== ========== ========= ===========================
one partition        21.8 mW    12.0 mW   33.8 mW (3.1 W/mm2)
top                  17.1 mW    none      17.1 mW
die                  148 mW     72 mW     220 mW (1.6 W/mm2)
==================== ========== ========= ===========================

IR drop
-------

The limit is a static drop of 3% of 0.63 V (18.9 mV) per rail at 1.25
times peak power. Static drop is linear in current, so at the workload's
own power, which sign-off measures, the limit is 3% / 1.25 = 2.4%
(15.1 mV). The drops of the two levels add, and the limit is shared out as
listed below.

=========== ========= ========= =============================================
Level       Share     Drop      Measured from
=========== ========= ========= =============================================
partition   0.6%      3.8 mV    its M6 supply pins to its cells and macros
top         1.8%      11.3 mV   the bump source points to the partitions' M6
                                pins and to the cells of the spine
sum         2.4%      15.1 mV
=========== ========= ========= =============================================

The top takes the larger share because it carries the current of the whole
die (349 mA at the estimate, 437 mA at 1.25 times) from the bumps to the
partitions, while each partition carries only its own current from its M6
straps.

Layers and straps
-----------------

The use of each layer is listed below. The partitions route signals on M1
to M6 and the top on M1 to M7.

=============== ========== =========================================================
Layers          Level      Use
=============== ========== =========================================================
M1, M2          both       rails on each cell row (row height 0.27 um)
M5 (vertical)   both       straps
M6 (horizontal) both       straps, which are the partition's supply pins
M7 (vertical)   top        straps that join the partitions' M6 pins and the spine's grid
M8 (horizontal) top        power only, VDD and VSS interleaved
M9 (vertical)   top        power only, VDD and VSS interleaved, fed by the bumps
=============== ========== =========================================================

The straps may take at most the share of tracks listed below.

======================================== ========= ========= =========
Region                                   M5        M6        M7
======================================== ========= ========= =========
partition, over the macros and lanes     15%       15%
spine                                    10%       10%       20%
over the partitions (top)                                    20%
======================================== ========= ========= =========

The partition's M6 straps are symmetric about its horizontal centre line,
so that the mirrored copies in the south row present the same pins to the
top's grid. Supply enters on M9 from a bump array at a 50 um pitch over the
whole outline, 10 x 6 sites on 481 x 288 um with VDD and VSS alternating, so
each rail has 30 bumps (14.6 mA each at 1.25 times the estimate). Sign-off
models each bump as source points on the M9 straps under its 16 um pad.

Sizes and margins
=================

Partial-sum buffer
------------------

A slot is held from its reservation until its sum has left. For a link
operand the loop runs as listed below, where R is the round trip through the
link layers and the network to the partner and back.

========================================================== ============
Segment                                                    Cycles
========================================================== ============
reservation to grant at the link output pins               2
link layers and network, out and back                      R
partner, grant at its input pins to own partial out        3
operand at the link input pins to the sum in S5            6
loop                                                       11 + R
========================================================== ============

With 128 slots a port sustains one flit a cycle while 11 + R stays within
128 cycles, so R may reach about 115 cycles. The difference in progress
between two partners also holds slots, and counts against the same 115
cycles. A longer loop lowers the flit rate to 128 / (11 + R).

Credit loops
------------

Each credited queue must cover the cycles from spending a credit to being
able to spend it again. The loops are listed below.

=============================== ======== ====================================== ==========
Loop                            Entries  Length                                 Margin
=============================== ======== ====================================== ==========
link receive queue              8        2 in the port, T in the link layer     T up to 6
link layer queue (transmit)     8        2 in the port, T in the link layer     T up to 6
partition to source buffer      4        4                                      0
crossbar to partition input     8        6                                      2
=============================== ======== ====================================== ==========

For the source buffer, a flit that enters the ``xbar_out`` register in
cycle 6 is in the source buffer in cycle 7 and in the multiplexer register
in cycle 8. The freed entry is returned by a top register in cycle 8 and
registered by the partition in cycle 9, and the next flit that uses it
enters ``xbar_out`` in cycle 10. This loop has no spare cycle, so no
register may be added to it. For the crossbar input, the arbiter spends a
credit in cycle 7 and gets it back in cycle 13, after the multiplexer and
edge registers (8, 9), the partition's input register (10), the partition's
credit register (11) and two top registers on the way back (12, 13).

Completing-flit latency
-----------------------

A completing flit enters one partition's link input pins as a second
operand, and its sum leaves another partition's link output pins as the
own partial of the next step. The bound is 14 cycles without contention, and
the design uses 11, as shown below.

======== =========================================================================
Cycle    Where
======== =========================================================================
1 to 5   S0 to S4 in the source partition
6        S5, ``xbar_out`` register
7        source buffer at the source partition's edge of the spine
8        multiplexer register of the destination
9        edge register at the destination partition
10       crossbar input register of the destination, slot already reserved,
         copy to the transmitter
11       link output register
======== =========================================================================

The three spare cycles are kept for retiming found at placement. The
testbench measures this latency in run ``latency`` and prints it.

Verification
============

The top-level testbench is written from this specification and the
Abaco-ARE Interface. It tests the partitions where they stand, and its expected
sums come from the bit-exact reference model (``model/are_ref.py``). Its runs are
listed below.

=================== ===========================================================================
Run                 Checks
=================== ===========================================================================
workload            sustained FP32 flits on all six ports with random data, prints
                    ``FIGURE adds_per_cycle`` and ``FIGURE adder_lanes``, activity for power
ring8_x5            X ring of 8 at x = 5, 256 flits, random partner delays, progress watchdog
ring8_x2            X ring of 8 at x = 2, 256 flits, random partner delays, progress watchdog
bf16                BF16 input vectors, widening and the flush after it
fp32_special        zeros, subnormals, infinities, NaN, overflow and ties against the rules
ring4_same_port     node 0 of a ring of 4, two consecutive steps on one port
backpressure        ``m_axis_tready`` and link credits withheld at random, a 20-cycle stall
                    of one crossbar destination, order and ``tlast`` of the results
latency             the completing-flit latency, at most 14 cycles
resets              each reset alone and together at its minimum length, in mid-traffic,
                    from a random start state and in each cycle of a crossing, and an access
                    in the first cycle after each reset
mbist               March C- of all 24 macros through the TAP, done, fail flags, refusal
apb                 all registers, ``apb_pslverr`` cases, refused START and MBIST requests
=================== ===========================================================================

The workload run must show all ``link_<p>_tx_valid`` high in each cycle
after fill and a ratio of ``adds_per_cycle`` to ``adder_lanes`` of at least
5.7, which is 95% of six adds for each lane and cycle.
