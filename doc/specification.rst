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
(run 01) mapped the partition to 46,539 cells at 8 lanes, and after the
first timing fixes to 49,276 at 8 lanes and 44,172 at 4, against the
estimate of 23,000. The flops (about 9,100) are as planned, but the logic
around them is far larger than the plan allowed for, and the lane count
moves the total by only about 5,000 cells. Four is the count nearest the
estimate.

With 4 lanes, lane k serves both elements of macro k over two cycles, so a
partition adds one FP32 flit every two cycles and the block adds 24
elements a cycle when all six ports are busy. The sustained workload run
measured 24.0 adds a cycle, or 6.0 for each lane against the goal of 5.7
(testbench at commit 9c66c48). No count other than 4 or 8 is allowed,
because lanes 2k and 2k+1 serve the two elements of macro k and any other
count leaves a macro without a lane, and the RTL stops elaboration on any
other value. A BF16 flit holds 16 elements and covers two FP32 flits, so
it takes four cycles in the lanes. ``are_port`` is instantiated with no
parameter override, and each copy learns its port number and steps from
its configuration inputs.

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
``are_reset_sync`` in its own domain, two cycles after the pin rises. Every
other flop, the TAP's included, takes its domain's reset synchronously from
the synchronizer output. The synchronized core reset passes one register in
the top and one at the input of each partition, so the partitions and the
local endpoint leave reset two ``clk`` cycles after the synchronizer.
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
  sequencer. The link layers reset with the core and hold no credit toward
  the port until the port, once out of reset, returns its 8 credits, so no
  flit reaches a port whose reset pipeline has not yet released it. Software
  then aborts the collective on every other node and waits until no flit of
  the aborted collective remains in the network before it starts the next
  collective. Grants of the aborted collective that reach an idle port are
  kept with their identifier and ignored by the next START. The synchronizers of the START, ABORT and
  MBIST requests on the core side are not reset, and the receiver acts only
  on a request that it has seen low since the reset. A request that is held
  across a core reset is therefore acknowledged without acting, and the
  sending side closes its handshake normally. The reset clears the
  sequencer's flags and count, and the status code then steps to idle
  through busy, so the APB side sees ``busy`` and then 0.
* ``presetn`` alone returns the registers to their reset values. A running
  collective continues with the configuration that it copied at START. The
  ``STATUS`` synchronizers are reset with the registers and refill at the
  third and fourth ``pclk`` edges after ``presetn`` rises, so reads that end
  at the fourth and fifth edges show ``STATUS`` as 0, and later reads show
  the core's state. A START whose request the core has not yet
  synchronized is withdrawn. One that the core has taken runs, and the core
  lowers its acknowledge when it sees the request fall.
* ``trst_n`` alone resets the TAP to Test-Logic-Reset with IDCODE selected.
  A pending MBIST request is withdrawn, and a running BIST finishes in the
  core domain.

No port accepts a transfer while the logic behind it is in reset. All
``rx_credit``, all ``tx_valid``, ``s_axis_tready`` and ``m_axis_tvalid``
are gated with the output of the core reset synchronizer, which falls with
``rst_n`` at once, and the registers that drive them are held at 0 by the
reset pipeline until the partitions and the local endpoint leave reset.
``apb_pready`` is gated with the output of the ``presetn`` synchronizer in
the same way, and ``tdo`` is 0 from the first falling edge of ``tck``
after ``trst_n`` falls. An access in the
first cycle after a reset ends is served normally.

Clock domain crossings
----------------------

Signals that cross between domains use the schemes listed
below. ``are_sync`` is the only two-flop synchronizer.

=============================== ============ =======================================================
Signals                         Direction    Scheme
=============================== ============ =======================================================
START, ABORT request            pclk to clk  four-phase request and acknowledge through ``are_sync``,
                                             receiving synchronizer not reset
configuration registers         pclk to clk  held stable while ``busy``, copied by the core after the
                                             request is synchronized
``STATUS`` busy, done, error    clk to pclk  3-bit status code, one bit changed a step, ``are_sync`` on
                                             each bit
``STATUS.dropped``              clk to pclk  Gray-coded saturating count, ``are_sync`` on each bit
``STATUS.refused``              clk to pclk  ``are_sync``
MBIST request                   tck to clk   four-phase request and acknowledge through ``are_sync``,
                                             receiving synchronizer not reset
MBIST done, refused             clk to tck   ``are_sync``
MBIST fail flags                clk to tck   held stable once done, read after done is synchronized
=============================== ============ =======================================================

The sequencer shows busy, done and error as one of the five status codes
listed below. The code moves at most one step a core cycle, and each step
alters one bit. It goes from idle through busy to done, or from busy
through busy with error to done with error. Done is left for busy (011 to
001), and done with error for busy with error (100 to 101), which goes on
to busy (001) unless the new state also has an error. From busy the code
goes to idle or to the next outcome. The dropped count is a Gray code,
which an increment alters in one bit, and it is held while the code shows
done. The constraints bound every path from ``clk`` to ``pclk`` at 555 ps,
half a core cycle, so bits that change on successive core edges reach
their synchronizers in that order, and each read takes every bit either
before or after its change.
The register file decodes the synchronized code, and reads an unused code
as busy. A change passes the 555 ps path, two synchronizer flops and the
read data register, which loads in the setup phase, so it shows in every
read whose access phase ends four ``pclk`` cycles, 555 ps and the
synchronizer's setup time after the change, which is within five cycles.

=========== ====== ======== ======== =========
State       Code   ``busy`` ``done`` ``error``
=========== ====== ======== ======== =========
idle        000    0        0        0
busy        001    1        0        0
done        011    0        1        0
busy, error 101    1        0        1
done, error 100    0        1        1
=========== ====== ======== ======== =========

The code shows busy for four core cycles after the collective ends or is
aborted. The local endpoint may take flits up to the cycle after an ABORT,
and their drops reach the count up to three cycles after the sequencer
acts, so the code steps to done only when the count is final, at least one
core cycle after its last change. Neither the code nor the count register
is reset. A core reset clears the sequencer's flags and count, and the
code then steps to idle through busy like any other change. A START or a
core reset clears the count in one step while the code shows busy, and
after a START the register file shows ``STATUS`` as busy alone until the
handshake has closed, which takes longer than the count's crossing.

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

The own partial is sent through the crossbar only once the partner has
granted its slot (section Reservations and grants). The transmitter reads it
from the crossbar input queue and sends it as soon as it holds a link credit.

Reservations and grants
-----------------------

Every operand is sent only into a slot that its destination has already
reserved for it, over the link and over the crossbar alike. Each port
reserves its slots in one order that all nodes share: by flit index, and
within one flit index by step. Because all nodes follow the same order,
the oldest flit in flight always holds the slots that it still needs.

A reserved slot holds no entry of the queues on the way to it. An own
partial keeps its entry of the crossbar input queue until the transmitter
has sent it, and a source buffer is one queue for every destination of its
partition. A port therefore grants the slot of flit f to the crossbar only
when the slot is reserved and the link partner's granted total for its
step exceeds f. The local endpoint sends a BF16 own partial, which covers
the slots of f and f + 1, only once both are granted to the crossbar, so
its link grant is held as well. Every own partial in a crossbar input queue can then leave, so that
queue drains and every head of a source buffer reaches its
destination. The receive queue drains because every link operand has its
slot. No queue therefore holds a flit that cannot drain, and no flit waits
behind a younger one that cannot move. Without the link grant a younger
sum at the head of a source buffer holds back the sum of an older flit, and
on a torus these waits close into a cycle (counterexamples X1 and X2 in
section Protocol models).

A port's reservations are numbered in that order, so reservation n is flit
n / m of entry n mod m, where m is the number of steps on the port, and it
takes slot n mod 128. The slot of flit f of entry r is therefore
(f x m + r) mod 128, which both the receiver and the crossbar port compute
as the operand enters its queue. A slot is reserved in the cycle that it
becomes free.

Reservations reach the link partner as grant counts. Each link flit carries
the count of new reservations for one step (``gstep``, ``gcount``), and
counts are kept separately for each step in flits of that step, so two
partners that serve different sets of steps agree on each slot. The
receiving port adds each count to its granted total for the step and sends
the own partial of flit f once that total exceeds f (f + 1 for a BF16 flit).
The transmitter keeps 12 totals of the grants that arrive while the port
is idle, one for each step number, each with the identifier of the flits
that it counts. A grant of another identifier starts the total again from
its own count. At START the totals of the port's steps that carry the new
collective's identifier are copied into one counter for each entry, which
the send decision compares, and the other entries start from zero. Both
sets are cleared when the collective finishes or is aborted. A partner can
reserve at most its 128 slots before this port starts, so a kept total is
held in 8 bits.

Crossbar grants reach the other partitions and the local endpoint through
the top. Each partition reports one crossbar grant a cycle on
``ctl_resv_valid`` and ``ctl_resv_step``, taking its steps in turn, and the
top registers these and broadcasts them on ``ctl_grant_valid`` and
``ctl_grant_step``. A partition that sends sums of step s to port q counts
the crossbar grants of step s + 1 that port q reports, and the local
endpoint counts those of step 0 at the port of step 0. A source sends flit
f once its count exceeds f (f + 1 for a BF16 flit, which covers two
slots). Every sum is FP32, so the local endpoint is the only source of
BF16 flits. ``s_axis`` stops once the local input queue is full and waits
for the grants of the partner of step 0.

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
oldest waiting own partial is granted, which every own partial in the
crossbar input queue already is. It reads the own partials from that queue
through a pointer of its own, and an entry of the queue is freed only when
both S1 and the transmitter have taken it. A data
flit carries up to 15 pending grants of its own step only, because the
link layer delivers it to the partner of that step. Grants of other steps
travel in grant-only flits.

A grant-only flit is sent whenever grants are pending and no data flit can
leave in that cycle. Where own partials could wait in the transmitter for
their grants, two partners that each wait for the other's grant would
otherwise both hold their grants back (counterexample G1 in section
Protocol models). A grant-only
flit also goes ahead of data when 8 or more grants of another step are
pending, to bound the wait of that step's partner. It then carries the
lowest such step. Otherwise a grant-only flit carries the lowest step with
pending grants, with at most 15 grants in one flit.

Sums that cannot leave
----------------------

The lanes never stall on the crossbar. The send decision is made in S4
for the sum in the lanes. A sum leaves at once only when it is the next
flit of its step to leave, the slot of the next step is granted to the
crossbar and the crossbar source buffer has a free entry. Otherwise it is
written back into its own slot in S5 and sent from there later. The order
condition keeps the sums of each step leaving their port in flit order, so
the result stream on ``m_axis`` is in flit order with ``tlast`` on flit
``LENGTH - 1``.

A written-back sum is sent by a buffer read that passes the lanes as
x + (-0), which returns every stored value unchanged, and leaves through
the same S4 decision. The read is issued from the cycle after the
write-back, in order, once the next slot is granted to the crossbar and a
source buffer credit is held for it. It wins the read port and the lanes
over a read for an add, so that written-back sums cannot be starved by a
steady stream of second operands. While a sum that is being written back in
S4 or S5 is its step's next to send and could leave, adds wait, at most two
cycles, so that the read that sends it enters the lanes ahead of later
sums. Without that wait each later sum is written back in turn after a
stall, and the port stays at one flit every four cycles.

Collective identifier and abort
-------------------------------

Software writes the same collective identifier on all nodes and changes it
from one collective to the next. A port drops a link flit whose identifier
does not belong to the running collective and returns its credit, without
setting ``ctl_error``. While the port is idle, it drops flits with the
identifier of the collective that it last finished or aborted, and keeps the
grants of other flits with their identifier. A node that starts later than
its partner therefore loses no grants, and a late flit of an older
collective gives the next one no grant. After a core reset no flit is
dropped while idle until the first collective has finished or been aborted.
The limits on reusing an identifier and on the order of late flits are given
in the Abaco-ARE Interface (section Collective identifier).

A data flit of the running collective that is malformed in one of the ways
listed in the Abaco-ARE Interface (section Crossing and resource conflicts)
is dropped with its credit returned, its grant count is discarded and
``ctl_error`` is set. A link flit of the reserved kind is dropped in the
same way. A crossbar operand that fails the same checks is dropped, its
credit returned and ``ctl_error`` set, and so is an operand that finds its
slot neither reserved nor holding a first operand.

Each partition follows ``ctl_start`` and ``ctl_abort`` as listed below.
The sequencer sends ``ctl_abort`` only to a running collective, and ignores
partition done and error for seven cycles after it raises ``ctl_start``,
because the levels of the previous collective can still be high for a few
cycles.

======================================== ======================================================
Event at the partition                   Outcome
======================================== ======================================================
``ctl_start`` while idle                 the collective starts, ``ctl_done`` and ``ctl_error``
                                         clear
``ctl_start`` while running              ignored
``ctl_start`` and ``ctl_abort`` together the abort acts and the start is ignored
``ctl_abort``                            acts whether running or idle: frees every slot, empties
                                         the queues with their credits returned, clears the
                                         granted totals and sets ``ctl_done``
every sum of every step has left and     the collective finishes, ``ctl_done`` is set and the
the transmitter holds no own partial     granted totals clear
``rst_n``                                ``ctl_done`` and ``ctl_error`` are 0
======================================== ======================================================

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
                                               S1 control, hazard check, send decision and order,
                                               reads that send written-back sums
partial-sum buffer       ``are_psum_buffer``   four ``are_sram_128x64``, elements 2k and 2k+1 in
                                               macro k, one slot a word
adder lanes              ``are_add_path``,     write register W, operand select, ``ADDER_LANES``
                         ``are_fp32_add``      three-stage FP32 adders
transmitter              ``are_link_tx``       data and grant-only flits, link credit counter,
                                               granted totals, output register at the pins
crossbar port            ``are_xbar_port``     input register, 8-entry input queue read by S1 and
                                               by the transmitter, output valid, tag and
                                               destination registers
memory BIST              ``are_mbist``         March C- of the four macros at core speed
======================== ===================== ===================================================

Pipeline
--------

Operands enter the pipeline from two inputs, the link receiver and the
crossbar port. The stages of an operand that arrives second are listed
below for the 4 lanes that the design builds, with cycle 1 the cycle in
which the flit is at the link input pins.

======= ====== ==================================================================
Stage   Cycle  Work
======= ====== ==================================================================
S0      1      link input register (crossbar input register on the other input)
Q       2      header decode, step match, slot number, write into the receive
               or crossbar input queue, S1 slot register
S1      3      slot state lookup, first or second operand, hazard check and
               bypass select, port and lane arbitration, buffer read address,
               write register W loaded with a first operand
S2      4      buffer read data (218 ps from the macro clock), operand select,
               classify, exponent compare and swap, W written into the buffer
S3      5      alignment shift with sticky bit, significand add
S3b     6      second element of each lane in S3, first in normalize and round
S4      7      normalize, round and flush, result register, send decision that
               loads the crossbar output valid, tag and destination registers
S5      8      result register drives ``xbar_out_flit``, or write-back into the
               buffer when the sum cannot leave
======= ====== ==================================================================

Every flit spends one cycle in its queue, even an empty one, because the
step match and the slot number of a flit in S0 do not fit in front of the
128-way slot lookup. S1 therefore starts from a registered slot number. The
send decision is made in S4, one stage ahead of the result register, so
that the result register drives the crossbar pins and the queue cycle is
returned. With 4 lanes, lane k adds element 2k in the cycle after S1 and
element 2k+1 one cycle later, so S3b is added and an issue holds the lanes
for two cycles. With 8 lanes S3b is absent, and S4 and S5 are cycles 6 and
7. The link input pins to the ``xbar_out`` pins take 7 cycles with 4 lanes.
The hazard check and bypass select take one cycle (S1), as the
architecture fixes, and S2 to S5 never stall.

Buffer ports, stalls and bypass
-------------------------------

The buffer has one read and one write port, shared by both inputs and the
sending of written-back sums, and the lanes take one issue every two
cycles. Conflicts are resolved in S1, and an operand that loses stays at
the head of its queue while the queue absorbs the flits behind it. The
outcomes seen at the ports are those of the Abaco-ARE Interface (section
Crossing and resource conflicts). The users of each port, in order of
priority, are listed below.

=========== =============================================================================
Port        Users, highest priority first
=========== =============================================================================
write       write-back of a sum from S5, write register W (a first operand)
W           first operand from the link, first operand from the crossbar
read, lanes read to send a written-back sum, second operand from the link, second
            operand from the crossbar
=========== =============================================================================

A first operand is loaded into W in S1 and written into the buffer from W
in the next cycle. When a write-back takes the write port in that cycle,
W keeps its data and first operands at S1 wait. A first operand on one
input and a second operand on the other use different ports and proceed
together. The stalls and bypasses that the RTL implements are listed below.
No other condition stalls S1.

================================== ==================================================================
Case in S1                         Action
================================== ==================================================================
first operands on both inputs      the link operand is loaded into W, the crossbar operand waits
                                   one cycle
second operands on both inputs     the link operand is added, the crossbar operand waits while the
                                   lanes are busy
lanes busy (4 lanes)               no add or send read in the cycle after an issue
send read issued                   no add in that cycle
next sum of its step being         no add while that sum is in S4 or S5 (at most two cycles), so
written back and able to leave     that the read that sends it goes ahead of later sums
write-back in S5 while W holds a   W is held, first operands wait
first operand
link and crossbar operands of one  added together without a buffer read and without writing the
reserved slot, lanes free          first operand (pair)
second operand whose slot is the   takes W's data through the bypass instead of the read data, and
slot of W                          a write held in W is cancelled
================================== ==================================================================

A written-back slot changes only when it is sent, so a read to send needs
no bypass. It is issued from the cycle after the write-back, which the slot
table follows in a register of the written-back flag of each entry's next
slot. Because same-port sums return through the crossbar, a first operand
always comes from an input register and its data exists when its second
operand reaches S1, so the bypass never stalls.

The cancelled write closes a fault that the pipeline model found (P1 in
section Protocol models). Without it, a first-operand write that several
write-backs hold in W lands on its slot after the sum of that slot has
been written back, and the first operand leaves in place of the sum.

Protocol models
===============

The slot protocol and the pipeline were checked by two Murphi models before
the RTL, as described in the Abaco-ARE Protocol Models. The message model
(``model/are_message.m``) holds the partitions of node 5 of an X ring of 8,
or of nodes 0 and 1 of a ring of 4, with their crossbar input queues and
source buffers, the crossbar and the local endpoint, and treats any message
that a state does not expect as an error. A remote partner may stop after a
given flit, as one does that waits on the rest of the torus, and every
earlier flit must then still complete. The pipeline model
(``model/are_pipeline.m``) holds S1 to S5 of one partition with its slot
table, cycle by cycle. Both check ownership, data, order and deadlock.
``make model`` runs the ten variants below outside CI. The figures are
those of a run of the ten variants on the models of commit a9c8965, and
every variant gave its expected outcome.

================================ ======================================= ========== ======== ========
Variant                          Rules                                   Outcome    States   Time
================================ ======================================= ========== ======== ========
``message_ring8``                as specified                            no error   33,486   3 s
``message_ring8_old_xbar``       plan's first crossbar rule              deadlock   16,889   1 s
``message_ring8_stop1``          as specified, step 1 partner stops      no error   5,962    below 1 s
``message_ring8_stop1_reserved`` crossbar grant on the reservation alone deadlock   14,026   1 s
``message_ring8_stop0``          as specified, step 0 partner stops      no error   1,592    1 s
``message_ring8_stop0_reserved`` crossbar grant on the reservation alone deadlock   2,550    below 1 s
``message_ring4``                as specified                            no error   872,750  41 s
``message_ring4_old_grant``      plan's first grant-only and crossbar    deadlock   1,787    below 1 s
                                 grant rules
``pipeline``                     as specified                            no error   58,042   6 s
``pipeline_stale_write``         held first-operand write not cancelled  wrong sum  37,143   1 s
================================ ======================================= ========== ======== ========

The counterexamples of the failing variants are listed below. Each is a
case of the design review record.

=== ======================================================================================
ID  Counterexample
=== ======================================================================================
R1  Under the plan's first crossbar rule an own partial of step 0 with no slot blocks the
    -X crossbar input of node 5, whose slots wait for own partials of step 2, while the
    step 1 sum waits in the S5 of +X for that input. No event can occur.
G1  Under the plan's first grant-only rule both nodes of a ring of 4 hold own data that
    waits for a grant, and neither sends its pending grants because data waits. The
    deadlock needs no credit to run out.
X1  With the crossbar grant on the reservation alone and the step 1 partner of node 5
    stopped after flit 0, the +X crossbar input holds the own partial of flit 1, which
    waits for its grant. The -X source buffer holds the step 0 sum of flit 2 at its head,
    and the result of flit 0 waits behind it, although both its operands have arrived.
X2  With the crossbar grant on the reservation alone and the step 0 partner of node 5
    stopped after flit 0, the -X crossbar input holds the own partial of flit 1 of step 0,
    which waits for its grant, and the step 2 own partial of flit 0 waits behind it in
    the +X source buffer.
P1  A first-operand write held in W by five write-backs in a row lands on its slot after
    the slot's sum has been written back, and the first operand leaves as the sum.
=== ======================================================================================

The documents left the points below open. The models use the rule given,
and the RTL implements it as stated.

=== ========================================================== ===================================================
ID  Decision                                                   In the RTL
=== ========================================================== ===================================================
D1  A first operand is written into the buffer in the cycle    W is loaded in S1 and written in the next cycle,
    after S1. A write-back takes the port first, and the       held while a write-back takes the port
    first-operand write then waits, with first operands at S1
    behind it.
D2  A second operand that takes the bypass from a waiting      the bypass select also clears W's valid flag
    first-operand write cancels that write (P1).
D3  Link and crossbar operands of one slot that meet in S1     the pair is issued with both inputs as operands
    are added without a buffer read, and the first operand
    is not written.
D4  A written-back sum can be read for sending from the cycle  the read is issued only with a source buffer
    after its write-back, only while a crossbar credit is      credit held for it, and the sum passes the lanes
    held for it.                                               as x + (-0) to the S4 decision
D5  The transmitter sends own partials in arrival order, the   the transmitter reads the 8-entry crossbar input
    oldest once granted, from the crossbar input queue, whose  queue through its own pointer, and an entry is
    entry is freed once S1 and the transmitter have both       freed when S1 and the transmitter have both
    taken it.                                                  taken it
D6  A data flit carries every pending grant of its own step,   as stated
    at most 15.
D7  A port reserves a slot in the cycle that the slot becomes  as stated
    free, always in the shared order.
D8  A port grants the slot of flit f to the crossbar once the  the slot table reports such slots on
    slot is reserved and the link partner's granted total      ``ctl_resv_valid``, one a cycle, taking the
    exceeds f (X1, X2).                                        port's steps in turn
=== ========================================================== ===================================================

The models leave out the following: BF16 flits, the 4-lane mode,
collective identifiers, stale flits, abort and reset, the rule that sends a
grant-only flit ahead of data when 8 or more grants of another step are
pending, crossbar latency and arbiter fairness, queues deeper than one
entry in the message model, the crossbar input queue and its credit loop
in the pipeline model, several steps on one port in the pipeline model, and
a link between two modelled nodes in the ring of 8, where every partner is
an abstract sender. These are covered by the testbench alone. A wait that
closes through nodes outside the model is seen only as a partner that
stops, and the model then requires that every flit before the stop
completes at node 5, which is what the argument of section Reservations
and grants needs of each node.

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
``xbar_in`` pins: the spine register of its source, a buffer entry, and the
output register of the destination's 7:1 multiplexer, so it takes three
cycles without contention. The spine register is the first entry of the
source's 4-entry buffer. Each destination arbitrates one cycle ahead on the
heads that its sources will hold and registers the grant with the buffer
entry to read, so the wide multiplexer is driven by registers alone.
Each destination holds 8 credits for the input queue
of its partition or the local output queue. Each arbiter serves its sources
in round-robin order, so no source waits more than six cycles while the
destination holds a credit.

The local endpoint sends the flits of ``s_axis`` to the port of step 0, each
once the crossbar grants of step 0 that this port reports exceed its flit
index f (f + 1 for a BF16 flit), and drops flits whose ``tuser``
differs from ``COLL_ID``. Its ``s_axis_tready`` is registered, so the last
flits of a vector can see a one-cycle bubble. It passes the sums of the
last step to ``m_axis`` through its 8-flit output queue, which returns
crossbar credits like a partition, and discards with their credit any
results that arrive while no collective runs.

The sequencer and the clock-domain logic make the choices below, which the
Abaco-ARE Interface leaves to the design or states only at the pins.

* START and an MBIST request that reach the core in one cycle: START runs
  and the MBIST request is refused.
* ABORT acts only while a collective is being checked, planned or run. A
  START that has not yet reached the partitions is withdrawn, and only a
  running collective sends ``ctl_abort`` to them.
* Partition done, error and ``mbist_done`` are ignored for seven cycles
  after a start, because the levels of the previous run can still be high.
* ``STATUS.dropped`` counts every drop of the local endpoint from an
  accepted START to the next, including those of flits taken after an
  ABORT, and saturates at 255.
* ``tdo`` is launched on the falling edge of ``tck`` and is 0 outside the
  Shift-IR and Shift-DR states.

Test
====

Scan
----

Every functional flop is scanned, except the TAP, the first stage of each
synchronizer and the reset synchronizers. Flops use synchronous reset,
since no ASAP7 scan flop has an asynchronous one. Scan flops replace the
flops after the floorplan, and the chains are stitched by placement after
global placement. The chain counts and lengths are listed below, for the
partition from its floorplan check at commit 9c66c48.

=========== ======= ============= ============== ======================
Level       Chains  Flops         Flops a chain  Load at 100 MHz
=========== ======= ============= ============== ======================
partition   8       8,805         1,100, 1,101   11.0 us
top         4       about 14,000  about 3,500    35 us (estimate)
=========== ======= ============= ============== ======================

The top's estimate counts its crossbar registers. The seven source buffers
of 4 flits of 281 bits (flit, tag, destination and valid) take about 7,900
flops, and the multiplexer output registers and the queues of the local
endpoint most of the rest. The top's chains therefore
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
taken as its scan flop (SDFHx1_ASAP7_75t_L, 0.3645 um2). The plan sized it
at 147 x 73 um from 10,000 flops and 13,000 other cells. The floorplan
derives the outline from the synthesized netlist instead, by the steps
below, which give the figures of the partition build of the RTL at commit
9c66c48.

============================================ ====================================
Item                                         Value
============================================ ====================================
flops, each counted as its scan flop         8,805
cells                                        6,397.1 um2
macros, 8.36 x 33.6 um each                  4 x 280.9 = 1,123.6 um2
cells and macros                             7,520.7 um2
core at 54%                                  13,927 um2
rows, the even count nearest 2:1             310 x 0.270 um = 83.700 um
width                                        3,081 sites x 0.054 um = 166.374 um
core                                         166.374 x 83.700 um (1.99:1, 54.01%)
die, 1.08 um margin                          168.534 x 85.860 um
============================================ ====================================

The even row count puts the core's horizontal centre line on a rail, so the
M6 straps can be mirrored about it. The flow's floorplan check passes on
this database (utilization 54.01%, aspect 1.988:1, 8 chains of 1,100 or
1,101 flops).

Data flows from the outer long edge (link) to the inner long edge
(crossbar). The four macros stand in one row on the core's horizontal
centre line (y = 26.208 to 59.808 um), one at the west end of each quarter
of the width (x = 1.080, 42.660, 84.294 and 125.874 um). Each is mirrored
(MY), so that its pin edge faces east toward its two adder lanes in the
rest of the quarter. Each macro keeps a 2 um halo, and a soft blockage of
3 um beside its pin edge keeps logic clear for the hold buffers on its
pins. The lanes of each quarter form a column from the receiver at the
outer edge to the crossbar port at the inner edge, and the transmitter
sits at the outer edge beside the receiver.

The pins are placed on M5 at a pitch of four tracks on both long edges.
Flit bits 64k+63 to 64k of the link and crossbar buses face quarter k,
which holds the macro of those elements. The narrow buses and control pins
are gathered at the middle of each edge, and each scan chain's pins sit
under that chain's stripe of the placement. The partition's pins are listed
below by edge.

============ ==================================================================== ======
Edge         Ports                                                                Pins
============ ==================================================================== ======
outer long   ``clk``, ``rst_n``, ``link_rx_*``, ``link_tx_*``                     586
inner long   ``xbar_in_*``, ``xbar_out_*``, ``cfg_*``, ``ctl_*``, ``mbist_*``,    676
             ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
============ ==================================================================== ======

``clk`` and ``rst_n`` sit at the middle of the outer edge, beside the link
control pins. The plan had them on the inner edge, and the top's clock and
reset routing must follow this placement.

Top
---

The top places three partitions along the north edge (``xp``, ``yp``,
``zp``, west to east) and three along the south (``xn``, ``yn``, ``zn``).
The south row is mirrored about the horizontal axis, so that each outer long
edge faces the die edge and the partitions of one dimension face each other
across the spine. The channels between partitions and from a partition to
the die edge are 10 um wide. The channels between partitions are plain,
within the limit of 12 um. The outer channels, between each row and the
north or south die edge, are not plain. They hold rows of cells with the
3,504 link port buffers and the 328 link delay cells at the buffers'
outputs, with their rails, taps and strap stacks, so they miss the target
of plain channels and are listed as open. The spine
between the rows holds the top's logic, with the local endpoint, register
file, TAP and clock multiplexers at its west end. The crossbar's
multiplexers are placed near the mean position of the seven ports that
they serve (the six partition centres and the local endpoint), which is
x = 207 um on the planned outline.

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
wires through one band                              676
M4 and M6 tracks (20.83 + 15.63)                    36.46 per um
half of them, less M6 straps at 10% (1.56)          16.67 per um
band height, 676 / 16.67 = 40.6 um                  41 um
spine (band, keep-out, band)                        41 + 40 + 41 = 122 um
=================================================== =============================

The die follows from the partitions, the channels and the spine. The top's
outline is pending the top flow, and the figures of this section are
planned. With the plan's partition of 147 x 73 um the die is
3 x 147 + 4 x 10 = 481 um wide and 2 x 73 + 2 x 10 + 122 = 288 um high,
and that first outline is listed below, with the origin at the die's
south-west corner. The same steps with the partition as built
(168.534 x 85.860 um) give about 546 x 314 um, and every x position
below, the crossbar centre and the keep-out move with it.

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

The partition's tree was built and repaired in run 04, which reported a
setup WNS of 1.0 ps and a hold WNS of 4.7 ps before routing. The hold
repair inserted 5,016 delay cells, mostly on scan hops, and raised the
utilization from 54% to 61%.

The macro clock pins are on the partition's register tree and balanced with
the flops of S1 and S2, since the read path of 218 ps leaves little margin
for skew between the read address register and the macro.

The APB tree is small and confined to the west end of the spine. ``tck``
drives the TAP directly and both trees through the multiplexers in mode
``shift``, where all trees run at 100 MHz.

The port budgets are listed below. Each budget is the delay outside the
level, applied as both the input and the output delay, and counted from the
port register nearest the mean clock arrival of its clock. The die's budgets
for the link, stream and APB ports are the project's targets, and the others
follow from them.

====================================== ========= ========== =================================
Ports                                  Clock     Budget     Basis
====================================== ========= ========== =================================
die ``link_*``                         ``clk``   400 ps     link layer at the die edge
die ``s_axis_*``, ``m_axis_*``         ``clk``   560 ps     local endpoint
die ``apb_*``                          ``pclk``  4.5 ns     APB target
die ``tms``, ``tdi``                   ``tck``   4.0 ns     4 ns of the 10 ns cycle outside
die ``tdo``                            ``tck``   2.0 ns     launched on the falling edge,
                                                            leaves 3.0 ns inside the die
die ``scan_in``, ``scan_out``          ``tck``   4.0 ns     as ``tdi``, no data in mode func
die data ports, mode ``shift``         ``tck``   4.0 ns     as ``tdi``
partition ``link_*``                   ``clk``   440 ps     die budget and 40 ps for the
                                                            channel wire and port buffer
partition ``xbar_*``, ``cfg_*``,       ``clk``   400 ps     kept for the top's register,
``ctl_*``, ``mbist_*``, ``rst_n``,                          port buffer and wire
``scan_*``, ``test_mode``
partition every port, mode ``shift``   ``clk``   4.0 ns     4 ns of the 10 ns shift cycle
====================================== ========= ========== =================================

``test_mode`` and ``scan_en`` are constant in each mode. The resets are
bounded at one period of their clock to their synchronizer.

Power grid
==========

Supply enters on M9 from a bump array over the whole die, and M8 and M9
carry power only. The top's M7 straps join its grid to the M6 supply pins
of each partition, and each partition spreads its current from those pins
over its M5 and M6 straps and its M1 and M2 rails. The straps on M5 to
M7 share their layers with the signal wires, which run on M1 to M6 in the
partitions and on M1 to M7 in the top, so their width and pitch are set by
the tracks that they take as much as by the drop.

Power
-----

The peak workload is FP32 flits back to back on all six ports with random
data, with every lane and macro busy each cycle. It was estimated at
220 mW at the SS corner, including 72 mW for the 24 macros, with the logic
shared by instance count. Each macro is counted at 3.0 mW, since it has no
power view. Sign-off reads a run-time copy of the kit's Liberty view with
every power group and the leakage removed, and ``[power] macro_mw`` adds
3.0 mW to each macro.

The estimate and the power that sign-off measured on the testbench's
``workload`` run (SS, activity of its steady window) are compared below.
The top's run counts each partition at the power of the partition's own
run.

==================== ============ ============ ============================================
Part                 Estimate     Measured     Source
==================== ============ ============ ============================================
one partition        33.8 mW      30.01 mW     sign-off power, run 10 (12.07 mW in macros)
top's own cells      17.1 mW      32.69 mW     sign-off power, run 17
die                  220 mW       212.7 mW     sign-off power, run 17
==================== ============ ============ ============================================

The workload does not keep every lane busy in every cycle, so the peak is
slightly above its power. ``scripts/peak_activity.py`` counts the busy
cycles of the workload run over sign-off's power window, and the lanes of
the least busy partition (``xn``) hold a valid operation in 99.75% of
them. The script scales the logic's dynamic power by the inverse of that
fraction and keeps the macros at their 3.0 mW and the clock tree and
leakage as measured. On the sign-off reports of runs 10 and 17 this gives
a peak-to-workload ratio of 1.0011 for the partition and 1.0012 for the
top, and the larger is used for both levels.

IR drop
-------

The limit is a static drop of 3% of 0.63 V (18.9 mV) per rail at 1.25
times peak power. Static drop is linear in current, so at the workload's
power, which sign-off measures, the limit is 3% / (1.25 x 1.0012) =
2.397% (15.1 mV). The drops of the two levels add, and the limit is
shared out as listed below. The shares are the levels' locked limits
(``ir_drop_pct``).

=========== ========= ========= =============================================
Level       Share     Drop      Measured from
=========== ========= ========= =============================================
partition   0.6%      3.8 mV    its M6 supply pins to its cells and macros
top         1.8%      11.3 mV   the bump source points to the partitions' M6
                                pins and to the cells of the spine
sum         2.4%      15.1 mV
=========== ========= ========= =============================================

The top takes the larger share because it carries the current of the whole
die from the bumps to the partitions (337.7 mA at the workload's 212.7 mW,
422.6 mA at 1.25 times peak), while each partition carries only its own
47.6 mA from its M6 pins. The top's worst drop of run 17 lies at the
partitions (VDD at ``u_port_xn``, VSS at ``u_port_zn``).

The shares were set for a ratio of 1.0, before the ratio was measured. At
1.0012, two levels that each just met their share would reach 3.004% at
1.25 times peak, so the shares alone do not hold the limit.
``scripts/ir_peak.py`` therefore adds the drops that the sign-off runs of
both levels measured, scales the sum by 1.25 times the ratio and judges it
against 3%. Its figures are listed below.

==================== ========== ========== =========================================
Figure               VDD        VSS        Source
==================== ========== ========== =========================================
partition            0.568%     0.587%     sign-off ir, run 10, at 30.01 mW
top                  1.729%     1.634%     sign-off ir, run 17, at 212.7 mW
sum at the workload  2.297%     2.222%
at 1.25 x 1.0012     2.875%     2.780%     ``scripts/ir_peak.py``, limit 3.0%
==================== ========== ========== =========================================

Bumps
-----

Supply enters through bumps at a 50 um pitch over the whole outline, VDD
and VSS alternating in both directions, each with a 16 um square pad.
``flow/are_top/bumps.tcl`` takes as many sites in each direction as have
their pad on the die and centres the array, so a die of W x H um gets
floor((W - 16) / 50) + 1 columns and floor((H - 16) / 50) + 1 rows. The
die as built (546.912 x 312.390 um) gives the array listed below, where
the planned outline of 481 x 288 um gave 10 x 6 sites.

=============================== ==========================================
Item                            Value
=============================== ==========================================
sites                           11 columns x 6 rows, 66 in all
first site                      (23.456, 31.195) um
net                             VDD where column + row is even
bumps of each rail              33
current of a bump               12.8 mA at 1.25 times peak (run 17)
=============================== ==========================================

M8 and M9 run at 2.0 um, the widest that the technology LEF allows, in VDD
and VSS pairs at 6.25 um, eight pairs to a bump pitch. That leaves 1.125 um
between the straps of a pair against the 1.0 um spacing of wide metal. A
pair straddles each bump row and column with its straps a quarter pitch
either side of the centre line, so every pad covers two M9 straps of the
pad's net. Sign-off feeds each bump where those straps cross the M8 straps
of the same net under the pad, which gives 4 source points a bump and 132 a
rail (``signoff/are_top.bumps.toml``, written by
``scripts/bump_sources.tcl``). No pad is drawn in the layout.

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

In the partition (``flow/are_port/grid.tcl``), rails of 0.018 um on M1 and
M2 follow the cell rows, and M5 and M6 straps cover the core in VDD and VSS
pairs, the two straps of a pair half a pitch apart. The core straps stop
at each macro's 2 um halo, and two wider M5 pairs cross each macro instead,
joining its M4 supply pins to the core's M6.

In the top (``flow/are_top/grid.tcl``), the same rails follow the spine's
rows, M5 pairs cover the spine and the channels between the columns, M6 and
M7 pairs (M7 at 6.40 um) cover the spine and every channel, and M8 and M9
pairs cover the whole die. M5 is kept out of the channels at the north and
south die edges, where the link wires run on M5. The cell rows in those
channels take M1 and M2 rails on every row boundary, which rise on M3 straps
and reach the M6 straps that cross the channel through short stacks on M5
tracks clear of the link wires, and a tap at each end of a row and every
25 um between (``flow/are_top/port_buffers.tcl``). Over each partition, M7
pairs at 3.20 um join the partition's M6 pins. The V6 and V8 arrays are set
to cut pitches of 0.078 and 0.114 um, because the default arrays break the
cut spacing of the DRC deck.

The straps may take at most the share of tracks listed below.

======================================== ========= ========= =========
Region                                   M5        M6        M7
======================================== ========= ========= =========
partition, over the macros and lanes     15%       15%
spine                                    10%       10%       20%
over the partitions (top)                                    20%
======================================== ========= ========= =========

A track is taken where a wire of minimum width on it would come closer to
supply metal than the layer's minimum spacing s. A strap of width w
therefore takes the tracks whose centre lies less than w/2 + s + w_min/2
from its centre line, where w_min is the layer's minimum width. The track
pitch p is w_min + s on every routing layer of ASAP7, so a strap takes
(w + s + p) / p tracks on average, and a VDD and VSS pair in each pitch P
takes the share

   share = 2 (w + s + p) / P

A pair whose straps stand closer than 2s + w_min leaves no free track
between them, and with the gap g between its straps it takes
(2w + g + s + p) / P. The straps of each layer and their shares are listed
below. The measured shares are those that ``scripts/grid_tracks.py``
counted in the same way on the final databases of runs 10 and 17
(``make ir-reports``), in the partition's logic area and in the top's
spine.

====================== ===== ======= ======= ======= ============== ======= ========= ======
Straps                 Layer w (um)  P (um)  p (um)  Tracks a pair  Share   Measured  Limit
====================== ===== ======= ======= ======= ============== ======= ========= ======
partition core         M5    0.120   5.40    0.048   8.0 of 112.5   7.1%    6.7%      15%
partition, macros      M5    0.216   4.18    0.048   12.0 of 87.1   13.8%   13.6%     15%
partition core         M6    0.288   6.48    0.064   12.0 of 101.3  11.9%   11.4%     15%
top spine              M5    0.120   5.40    0.048   8.0 of 112.5   7.1%    6.5%      10%
top spine              M6    0.288   6.48    0.064   12.0 of 101.3  11.9%   11.2%     10%
top spine, channels    M7    0.544   6.40    0.064   20.0 of 100    20.0%   18.2%     20%
top, partitions        M7    0.544   3.20    0.064   19.6 of 50     39.3%   36.7%     20%
top, whole die         M8    2.000   6.25    0.080   53.0 of 78.1   67.8%   67.2%     none
top, whole die         M9    2.000   6.25    0.080   53.0 of 78.1   67.8%   67.2%     none
====================== ===== ======= ======= ======= ============== ======= ========= ======

The M7 pairs over the partitions have g = 0.072 um. The partition's M6
over the macros measured 12.6%. The comments of the top's grid script
count 6, 10 and 18 tracks for a pair on M5, M6 and M7, which holds only
where each strap is centred on a track, and the measured shares lie between
that count and the formula. The floorplan check of commit 9c66c48 read 9.8%
on M5 over the partition's core (the macro straps included) and 11.5% on
M6, and 13.7% to 13.8% on M5 and 12.6% on M6 over each macro.

The floorplan check and ``scripts/grid_tracks.py`` count with the minimum
spacing. The kit's spacing table asks 0.072 um between a minimum-width wire
and metal wider than 0.025 um on M5, or wider than 0.032 um on M6 and M7,
so the router keeps up to one more track clear on each side of a strap.

Two shares are over the limits above. The spine's M6 takes 11.9% by the
formula and 11.2% as measured (11.4% in the bands beside the keep-out)
against 10%. The M7 pairs over the partitions take 39.3% by the formula and
36.7% as measured against 20%. They are built at twice the density of the
spine's M7, since the top routes only the wires that cross a partition
there, the partitions' clock feeds among them. Run 17 routed the top's
signals on M2 to M7 (121,563 um on M7) and ended with one router marker,
an M4 wire beside the keep-out.

The partition's M6 straps are symmetric about its horizontal centre line,
with a VDD strap on it (13 VDD and 12 VSS straps), so that the mirrored
copies in the south row present the same pins to the top's grid.

Sizes and margins
=================

The figures of this section are derived from the RTL at commit 9c66c48 by
reading it, for the 4 lanes that it builds, except the completing-flit
latency, which the testbench measures.

Partial-sum buffer
------------------

A slot is held from its reservation until its sum has left. For a link
operand the loop runs as listed below, where R is the round trip through the
link layers and the network to the partner and back. The partner sends its
own partial only once its port has the grant and has granted the slot to
the crossbar. In step 0 the own partial then leaves the local endpoint's
input queue, and in a later step it is a sum that was written back in the
port of the step before and leaves by a send read. The figures below are
read from the RTL at commit 2135c5e for free lanes and credits, and a wait
for either adds to them.

========================================================== ======== ==========
Segment (4 lanes)                                          Step 0   Later step
========================================================== ======== ==========
reservation to grant at the link output pins               2        2
link layers and network, out and back                      R        R
partner, grant at its input pins to own partial out        11       16
operand at the link input pins to its slot freed in S5     8        8
loop                                                       21 + R   26 + R
========================================================== ======== ==========

The partner's segment is made up as follows. In the partner the input
register and the granted total take 2 cycles, the crossbar grant on
``ctl_resv_valid`` 1 and the top's broadcast register 1. The local
endpoint then counts the grant and loads its source register in 2 cycles.
A partition instead takes 2 cycles for its input register and its count,
and its send read reaches the ``xbar_out`` pins 5 cycles after it is
issued in S1. The crossbar takes 3 cycles and the transmitter 2. With 8
lanes the send read and the operand each take one cycle less, so the loops
are 20 + R and 24 + R.

With 4 lanes a port adds a flit every two cycles, so 128 slots keep the
rate while the mean hold of the port's slots stays within 256 cycles. With
8 lanes the limit is 128 cycles. A port with one step holds each slot for
one loop. A port with several steps reserves the slots of all its steps for
one flit together, and holds the slot of a later step through every step
in between. From the sum of one step at the ``xbar_out`` pins to the sum of
the next, 12 + R/2 cycles pass with 4 lanes (11 + R/2 with 8), which are
the completing-flit latency and the one-way trip of the partner's own
partial. The slot of a step d steps after the port's first step is
therefore held for the loop of the first step and d (12 + R/2) cycles
more. The largest R that keeps the rate, rounded down, is listed below for
a port with one step and for the step sets with the largest mean hold in
rings of 8 and 16.

======================== ============================================= =============== ======== ========
Steps on the port        Example                                       Mean hold,      R at 4   R at 8
                                                                       4 lanes         lanes    lanes
======================== ============================================= =============== ======== ========
0                        +X of node 0 in an X ring of 2                21 + R          235      108
s, s > 0                 +Y of node (0,0) in a 2 x 2 torus             26 + R          230      104
0, 2                     -X of node 5 in an X ring of 8                33 + 3 R / 2    148      64
s, s + 2, s > 0          -Y at y = 5 in a Y ring of 8 after an X ring  38 + 3 R / 2    145      62
s, s + 2, s + 3, s > 0   +Y at y = 2 in a Y ring of 16 after an X ring 46 + 11 R / 6   114      46
======================== ============================================= =============== ======== ========

The figures take R as the largest round trip among the partners of the
steps that a slot is held through, and every partner keeping pace with the
node. The difference in progress between two partners also holds slots and
counts against the same cycles. A longer loop lowers the flit rate in
proportion.

Credit loops
------------

Each credited queue must cover the cycles from spending a credit to being
able to spend it again. The loops are listed below, where T is the time
that the link layer takes from a credit at its pins to the next flit at
the port's pins, or from a flit to its credit.

=============================== ======== ====================================== ==========================
Loop                            Entries  Length (cycles)                        Margin
=============================== ======== ====================================== ==========================
link receive queue              8        3 in the port, T in the link layer     T up to 5
link layer queue (transmit)     8        3 in the port, T in the link layer     T up to 5
partition to source buffer      4        6                                      1 entry at one flit every
                                                                                two cycles
crossbar to partition input     8        8                                      none
=============================== ======== ====================================== ==========================

For the source buffer, a sum that the S4 decision sends in cycle c is at
the ``xbar_out`` pins in c + 1 and in the spine register in c + 2. It moves
to a buffer entry and is granted in c + 3, the credit pulse is at the pins
in c + 4, the partition registers it in c + 5, and it can be spent again in
c + 6. With 4 lanes the partition sends at most one flit every two cycles
and needs 3 of the 4 entries. With 8 lanes it would need 6, which is why
the partition development bench fails its stall check at 8 lanes, where
the reads that send written-back sums run out of source credits.

For the crossbar input, the arbiter spends a credit in cycle g. The flit is
at the ``xbar_in`` pins in g + 1, in the partition's input register in
g + 2 and at S1 in g + 3. The entry is freed in g + 4 once S1 and the
transmitter have both taken it, the credit reaches the pins in g + 5 and
the arbiter's register in g + 6, and it can be spent again in g + 7, with
one cycle more because the grant is registered a cycle before the transfer. An
own partial enters the queue already granted, so only a wait for link
credits adds to this loop.

Completing-flit latency
-----------------------

A completing flit enters one partition's link input pins as a second
operand, and its sum leaves another partition's link output pins as the
own partial of the next step. The bound is 14 cycles without contention.
The design takes 12, as listed below, and the ``latency`` run measured 12
at commit 2135c5e.

======== =========================================================================
Cycle    Where
======== =========================================================================
1        flit at the link input pins, S0
2 to 7   Q, S1, S2, S3, S3b and S4 in the source partition, send decision
8        sum at the ``xbar_out`` pins (S5), spine register loads
9        buffer entry loads, the destination's grant is registered
10       the destination's multiplexer output register loads
11       flit at the ``xbar_in`` pins, the partition's input register loads
12       transmitter send decision from the input register, slot already
         granted, link output register loads
13       flit at the link output pins
======== =========================================================================

The two spare cycles are kept for retiming found at placement. With 8
lanes the path takes 11 cycles.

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
ring8_x2            X ring of 8 at x = 2, 256 flits, random partner delays, progress watchdog,
                    then 99 flits with the step 1 partner stopped after flit 45, which must
                    leave exactly 46 results after 6,000 cycles and all once it goes on, and
                    the same with the step 0 partner stopped, 46 results after 1,000 cycles
bf16                BF16 input vectors, widening and the flush after it
fp32_special        zeros, subnormals, infinities, NaN, overflow and ties against the rules
ring4_same_port     node 0 of a ring of 4, two consecutive steps on one port
backpressure        ``m_axis_tready`` and link credits withheld at random, a 20-cycle stall
                    of one crossbar destination, order and ``tlast`` of the results
latency             the completing-flit latency, at most 14 cycles
resets              each reset alone and together at its minimum length, in mid-traffic,
                    from a random start state and in each cycle of a crossing, an access
                    in the first cycle after each reset, flits of the aborted collective
                    with 15 grants while idle, and a grant-only flit of the aborted
                    collective in the cycle after the first credit
mbist               March C- of all 24 macros through the TAP, done, fail flags, refusal
apb                 all registers, ``apb_pslverr`` cases, refused START and MBIST requests,
                    ``STATUS.dropped`` after an ABORT among flits of a foreign ``tuser``
slot_protocol       grant-only flits while own data waits, with the partner started late
                    (G1), first-operand writes held by write-backs (P1), a late
                    grant-only flit of an aborted collective before the next one, and
                    partners that start early, whose kept grants the port must use in full
=================== ===========================================================================

In the cases of a late grant-only flit (runs ``slot_protocol`` and
``resets``) the collective after the aborted one meets a partner that starts
300 cycles late and grants one flit at a time. After the flits of an aborted
collective (run ``resets``) the next collective's partners also grant one
flit at a time. In every case no data flit may leave before the partner has
granted its slot.

In the early-partner phases of run ``slot_protocol`` the partner of every
step starts 300 cycles before the node. While the port is idle, the partner
sends a grant-only flit of 15 slots with the identifier of an older
collective and then its first grants as three grant-only flits of 5, 9 and
15 slots. It grants nothing more until the port has sent those 29 data
flits of the step and 64 cycles have passed. The port must send all 29
within 2,000 cycles of START and none beyond them. Six nodes cover every
step that each port can serve: (0, 0, 0) and (15, 15, 15) of a
16 x 16 x 16 torus, (0, 0, 0) and (0, 15, 15) of a 1 x 16 x 16 torus, and
z = 0 and z = 15 of a Z ring of 16, each with 40 flits.

Two unit testbenches check ``STATUS`` across the crossing, in Verilator and
Icarus (``tests/unit/run.sh status``, also run in CI). The first drives the
register file's code and Gray count as the core does, one step a core edge
with each bit arriving 0 to 555 ps after its edge. Its directed ends are
placed at 14 offsets around a ``pclk`` edge, and seeded random collectives
follow. The second joins the sequencer and the register file with a random
delay of 0 to 555 ps on every ``clk`` to ``pclk`` wire and runs 300 short
collectives with normal ends, errors, rejected configurations, ABORTs among
flits of a foreign ``tuser`` and core resets. In both, every read after
START must show busy, or done with the collective's error and its final
dropped count. After a core reset the second also accepts idle with error
and dropped at 0.

The workload run must show all ``link_<p>_tx_valid`` high in each cycle
after fill and a ratio of ``adds_per_cycle`` to ``adder_lanes`` of at least
5.7, which is 95% of six adds for each lane and cycle.

The results at commit 40d341d are listed below. The twelve runs were run
through ``signoff run --only lock,design,bench,coverage,mutants`` at both
levels, the unit testbenches through ``tests/unit/run.sh status``, and the
partition development bench through its own script at both lane counts.
The models were last run at commit a9c8965, whose models are those of this
commit.

=================================== ============================================================
Run                                 Result
=================================== ============================================================
twelve testbench runs               all pass at both levels, 17.3 s of simulation at the top
workload                            24.0 adds a cycle at 4 lanes, 6.0 a lane (goal 5.7)
latency                             12 cycles (bound 14)
``STATUS`` unit testbenches         pass in Verilator and Icarus
partition bench, 4 lanes            pass
partition bench, 8 lanes            fails its stall check (64 sums took 125 cycles after a
                                    20-cycle crossbar stall, 68 allowed), see section Credit loops
coverage                            99.7% of lines, 98.5% of branches
mutants                             top 26 of 30 and 18 of 20, partition 28 of 30 and 17 of 20
``make model``                      ten variants as expected (section Protocol models)
=================================== ============================================================
