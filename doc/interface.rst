=============================
Abaco-ARE Interface
=============================

.. sectnum::

Ports and timing
================

The block has three clocks, each asynchronous to the others, and three
resets, one for each clock domain. Every input and output below is sampled
or driven by a flip-flop of the named clock unless the table says otherwise.
The six link ports are named by the suffixes ``xp``, ``xn``, ``yp``, ``yn``,
``zp`` and ``zn`` (port numbers 0 to 5 in that order). The local endpoint is
port number 6.

The top-level ports are listed below.

============================== ===== ======= ====== ==========================================
Port                           Dir   Width   Clock  Function
============================== ===== ======= ====== ==========================================
``clk``                        in    1              core clock, 900 MHz
``rst_n``                      in    1       async  core reset, active low
``link_<p>_rx_valid``          in    1       clk    a flit is presented this cycle
``link_<p>_rx_flit``           in    256     clk    flit payload
``link_<p>_rx_meta``           in    34      clk    flit header (see `Link meta`_)
``link_<p>_rx_credit``         out   1       clk    one receive queue entry freed
``link_<p>_tx_valid``          out   1       clk    a flit is sent this cycle
``link_<p>_tx_flit``           out   256     clk    flit payload
``link_<p>_tx_meta``           out   34      clk    flit header
``link_<p>_tx_credit``         in    1       clk    one link layer queue entry freed
``s_axis_tvalid``              in    1       clk    AXI4-Stream in, own vector
``s_axis_tready``              out   1       clk
``s_axis_tdata``               in    256     clk
``s_axis_tlast``               in    1       clk    last flit of the vector
``s_axis_tuser``               in    4       clk    collective identifier
``m_axis_tvalid``              out   1       clk    AXI4-Stream out, reduced vector
``m_axis_tready``              in    1       clk
``m_axis_tdata``               out   256     clk    eight FP32 results
``m_axis_tlast``               out   1       clk    last flit of the vector
``m_axis_tuser``               out   4       clk    collective identifier
``pclk``                       in    1              APB clock, 100 MHz
``presetn``                    in    1       async  APB reset, active low
``apb_paddr``                  in    12      pclk
``apb_psel``                   in    1       pclk
``apb_penable``                in    1       pclk
``apb_pwrite``                 in    1       pclk
``apb_pwdata``                 in    32      pclk
``apb_prdata``                 out   32      pclk
``apb_pready``                 out   1       pclk   always 1 outside reset
``apb_pslverr``                out   1       pclk
``tck``                        in    1              JTAG clock, 100 MHz
``trst_n``                     in    1       async  TAP reset, active low
``tms``                        in    1       tck
``tdi``                        in    1       tck
``tdo``                        out   1       tck    changes on the falling edge of tck, 0
                                                    outside Shift-IR and Shift-DR
``test_mode``                  in    1       static 1 selects tck for every clock tree
``scan_en``                    in    1       static 1 shifts the scan chains
``scan_in``                    in    52      tck    chain inputs (8 per partition, 4 top)
``scan_out``                   out   52      tck    chain outputs, defined only in shift mode
                                                    once a whole chain has been shifted in
============================== ===== ======= ====== ==========================================

Scan chain numbering: chains ``8p`` to ``8p+7`` belong to the partition of
port ``p``, chains 48 to 51 to the top. In the RTL the scan outputs are
driven low; the chains are stitched after placement.

Link interface
==============

Link meta
---------

Each link flit carries a 34-bit header in ``meta``. The fields are listed
below.

====== ========= ==============================================================
Bits   Field     Meaning
====== ========= ==============================================================
1:0    kind      0 grant only, 1 FP32 data, 2 BF16 data, 3 reserved (dropped)
5:2    step      step of the data operand (0 to 11)
21:6   index     flit index in FP32 flits; a BF16 flit carries an even index
25:22  id        collective identifier
29:26  gstep     step that the grant refers to
33:30  gcount    number of new reservations for ``gstep`` (0 to 15)
====== ========= ==============================================================

A BF16 data flit holds 16 elements and covers the FP32 flit indices
``index`` and ``index + 1``. Elements are packed little end first: element
``e`` of an FP32 flit is bits ``32e+31:32e``, element ``e`` of a BF16 flit is
bits ``16e+15:16e``. BF16 elements 0 to 7 widen into FP32 flit ``index`` and
elements 8 to 15 into flit ``index + 1``.

Credits
-------

The link pins join the port to its adjacent link layer at the die edge, not
to the partner node. The link layer forwards each flit to the partner by the
routing of the torus, and credits run only between the port and its link
layer. The link layer shares the core reset ``rst_n``.

* Receive side. The port has an 8-entry receive queue. The link layer holds
  no credit after reset. Once the port's logic has left reset, the port
  returns its 8 credits by pulsing ``link_<p>_rx_credit`` in 8 consecutive
  cycles, and the link layer may present a flit only while it holds a
  credit. The port pulses ``link_<p>_rx_credit`` for one cycle for each
  flit that leaves the queue, and for each flit that it drops or consumes
  at the input register (grant-only flits, stale flits).
* Transmit side. The port holds 8 credits after reset, one for each entry of
  the link layer's queue, sends a flit only while it holds a credit, and
  gains one for each cycle in which ``link_<p>_tx_credit`` is 1.

The network between the link layers keeps the order of the flits of one
source, the flits that one node sends to another. Flits of different
sources may reach a port in any order and after any delay, so a flit of an
aborted collective can arrive after later collectives have run.

Grants
------

Every operand is sent only into a slot that its destination has already
reserved. A port reserves slots for the steps that it serves in one order,
by flit index and, within one flit index, by step. Each reservation of flit
``f`` of step ``s`` raises the grant count of step ``s`` by one.

Grant counts travel to the partner in the ``gstep`` and ``gcount`` fields of
every flit that the port sends. The receiving port adds ``gcount`` to its
granted total for ``gstep``, and may send the own partial of flit ``f`` of
step ``s`` once that total exceeds ``f`` (``f + 1`` for a BF16 flit). Counts
are kept separately for each step and counted in flits of that step, so two
partners that serve different sets of steps agree on every slot.

Every flit is addressed to the partner of one step, and the link layer
delivers it by that step. A data flit therefore carries only grants of its
own step (``gstep`` equals ``step``), and grants of other steps travel in
grant-only flits.

The transmitter sends a data flit when it holds a link credit and its oldest
waiting own partial is granted. It sends a grant-only flit when it holds a
link credit, grants are pending, and no data flit can leave in that cycle,
even if data is waiting for a grant. A grant-only flit also goes ahead of
data when 8 or more grants of a step other than the data's own are pending.
A flit carries at most 15 grants of one step; of several pending steps the
lowest goes first. A grant-only flit carries ``step`` equal to ``gstep`` and
``index`` 0.

Collective identifier
---------------------

Software writes the same collective identifier on every node, and a new one
for each collective that runs. A refused START, or one whose configuration
is rejected, does not change which identifier the ports take as stale.
While a collective runs, a port drops every flit whose ``id`` differs from
the running collective's. While idle, a port drops every flit whose ``id``
equals that of the collective it last finished or aborted (after a core
reset, none until a collective has ended). It keeps the grants of every
other flit, for each step only those of the identifier that reached it last
for that step, and a grant of another identifier replaces them. At START a
collective takes the kept grants of its own identifier and ignores the
others. Granted totals are cleared when a collective finishes or is aborted.
A dropped flit returns its credit.

Kept grants cannot be told from those of a later collective with the same
identifier. An identifier may therefore be used again only when no flit of
its earlier collective is left in the network once the collective before
the new one has ended on every node. The identifier of a new collective
must also differ from that of the last collective that any node finished
or aborted. A node where the START before was refused or rejected still
takes the older identifier as stale, and while idle it would drop the new
collective's grants.

A kept grant of the next collective is lost if a flit of an older
collective with the same step reaches the idle port after it, and the next
collective then waits for that grant forever. The order that the network
keeps (section Credits) rules this out while each step has the same partner
in both collectives. A collective whose RING or COORD differs from that of
an aborted collective must therefore not start on any node while a flit of
the aborted collective remains in the network, because a late flit from
another partner of the same step would replace its kept grants.

A node must not start a collective before every node of the torus has
finished the previous one (a barrier in software), because a grant of the
next collective that reaches a port still running the previous one is
dropped. After a core reset of any node, software aborts the collective on
every node and starts the next one only when no flit of the aborted
collective remains in the network.

Collective operation
====================

Schedule
--------

The collective reduces along X, then Y, then Z. A dimension of ring size
``2^k`` (``k`` from 0 to 4) contributes ``k`` steps. In its step ``i`` the node
exchanges partial vectors with the partner at ring distance ``2^i``, through
the ``+`` port if bit ``i`` of its coordinate is 0 and the ``-`` port if it
is 1. Steps are numbered from 0 across the dimensions, so a node takes
``kx + ky + kz`` steps (1 to 12), and every node of the torus gives the same
number to the same exchange.

The partner of a step may be several hops away. The link layer forwards the
flit, so the port sees only its own link layer.

Data flow
---------

The own partial of step 0 is the input vector from ``s_axis``. The own
partial of step ``s > 0`` is the sum of step ``s - 1``. Each port receives
the own partial through the crossbar and the partner's partial through its
link, in either order. The first operand of a slot is written into the
partial-sum buffer. The second is added to it, and the sum goes through the
crossbar to the port of step ``s + 1``, or to ``m_axis`` after the last step.
A sum whose next step is on the same port also goes through the crossbar.
An own partial is sent through the crossbar only once its slot is reserved
and the partner has granted it, and the transmitter takes it from the
crossbar input queue.

Sums of one step leave their port in flit order. A sum that cannot leave at
once (its next slot is not yet granted to the crossbar, the crossbar source
buffer is full, or an earlier flit of the same step has not left) is
written back into its slot and sent later in order. The result stream on
``m_axis`` is therefore in flit order, with ``tlast`` on flit
``LENGTH - 1``.

Number format
-------------

Every sum is the IEEE 754 binary32 sum of exactly two operands, rounded to
nearest even. Subnormal inputs are taken as zero with their sign, a
subnormal result is flushed to zero with its sign, and every NaN result is
replaced by the canonical quiet NaN ``0x7FC00000``. The sum of ``+0`` and
``-0`` is ``+0``. An overflow gives infinity with the sign of the result.
The sum of two opposite infinities is the canonical NaN. BF16 inputs are
widened to FP32 by appending 16 zero bits, before the subnormal flush.
Results leave the block as FP32 in both formats.

Latency
-------

A flit that arrives as a second operand and whose sum is the own partial of
the next step at another port, with every slot reserved and granted by the
partners and no contention, leaves that port's link output pins at most 14
cycles after it was presented at the link input pins. The budget is split
as follows.

=========================================== ==========
Segment                                     Cycles
=========================================== ==========
link input pins to ``xbar_out`` pins        7
crossbar, ``xbar_out`` to ``xbar_in`` pins  3
``xbar_in`` pins to link output pins        2
spare for retiming                          2
=========================================== ==========

Crossing and resource conflicts
-------------------------------

Requests that can meet on one slot, port or register have the outcomes
below.

================================================ ===============================================
Case                                             Outcome
================================================ ===============================================
link and crossbar operands of one slot in one    the link operand is taken as the first and
cycle                                            the crossbar operand as the second; the sum
                                                 is computed without a buffer read
two first operands (one from each input) in one  the link input goes first, the crossbar
cycle                                            input one cycle later
two second operands in one cycle                 the link input goes first
write-back and first-operand write in one cycle  the write-back goes first
read for an add and read to send a written-back  the read to send goes first
sum in one cycle
add while a sum being written back is its step's the add waits at most two cycles, so that the
next to send and could leave                     send read goes ahead of later sums
two crossbar sources for one destination         round robin, no source waits more than six
                                                 cycles while the destination holds credit
APB write to a configuration register while      ignored, ``apb_pslverr`` is 1
busy
START while busy or while MBIST runs             ignored, ``STATUS.refused`` is set
MBIST start (TAP) while a collective runs        refused, ``MBIST_STATUS.refused`` is set
START and MBIST request reach the core in one    START runs, the MBIST request is refused
cycle
MBIST request while the BIST runs                ignored, the running test goes on
ABORT while idle                                 no effect
ABORT written with or after START                acts once the START handshake has closed
grant at the link input pins in the cycle in     counted for the new collective only if its
which ``ctl_start`` reaches the idle partition   ``id`` is the new collective's, dropped if it is
                                                 the stale identifier, otherwise not counted
data flit of a step that the port does not       dropped, credit returned, ``STATUS.error``
serve, a flit index at or beyond ``LENGTH``, a
BF16 flit on a step other than 0 or with FORMAT
FP32, an FP32 flit on step 0 with FORMAT BF16,
or a BF16 flit with an odd index
grant-only flit of a step that the port does     consumed without error, credit returned
not serve
================================================ ===============================================

Local stream
============

The input vector enters on ``s_axis`` as ``LENGTH`` FP32 flits, or
``LENGTH / 2`` BF16 flits, in index order. ``s_axis_tready`` is 0 in reset,
while idle, and while the flit at the input cannot yet enter its step 0
slot. A flit whose ``tuser`` differs from ``COLL_ID`` is accepted and dropped,
and counted in ``STATUS.dropped``, also when it is taken after an ABORT
and before ``s_axis_tready`` falls. A ``tlast`` on any flit but the last
sets ``STATUS.error``; the engine still takes exactly ``LENGTH`` FP32 flits
of data. A missing ``tlast`` on the last flit, and ``tlast`` on a flit whose
``tuser`` differs, are not checked. Once ``LENGTH`` flits of data have been
taken, ``s_axis_tready`` stays 0 until the next START.

A flit of the input vector enters its step 0 slot once the slot is
reserved and the partner of step 0 has granted it (both slots for a BF16
flit), so ``s_axis`` can stop until that partner's grants arrive.

The reduced vector leaves on ``m_axis`` as ``LENGTH`` FP32 flits in index
order, with ``tlast`` on the last one and ``tuser`` equal to ``COLL_ID``.
``m_axis_tvalid`` stays 1 until ``m_axis_tready`` takes the flit.
``m_axis_tready`` must not wait for the input vector to be complete on
``s_axis``. Results that cannot leave hold their slots, so reservations
stop, ``s_axis_tready`` stays 0 and the collective never ends.

APB registers
=============

The register file is in the ``pclk`` domain. Reads and writes complete in
the access phase with no wait states. An address that is not listed, or a
write to a read-only register, gives ``apb_pslverr`` and has no effect.
Bits not listed read as 0 and ignore writes. The registers are listed
below. Offsets are in bytes.

======== ========== ==== ========== ====================================================
Offset   Name       Type Reset      Fields
======== ========== ==== ========== ====================================================
0x000    ID         RO   0x41524501 block identifier
0x004    CTRL       WO   0          bit 0 START, bit 1 ABORT (write 1 to act)
0x008    STATUS     RO   0          bit 0 busy, bit 1 done, bit 2 error, bit 3 refused,
                                    bits 15:8 dropped (saturating count)
0x00C    COORD      RW   0          bits 3:0 x, 7:4 y, 11:8 z
0x010    RING       RW   0          bits 2:0 kx, 6:4 ky, 10:8 kz (log2 of ring size)
0x014    FORMAT     RW   0          bit 0 BF16
0x018    LENGTH     RW   0          bits 15:0 vector length in FP32 flits
0x01C    COLL_ID    RW   0          bits 3:0 collective identifier
======== ========== ==== ========== ====================================================

START copies the configuration to the core and starts the collective. The
core rejects a configuration with no step, a ring exponent above 4, a
coordinate outside its ring, a zero length or an odd length in BF16: the
collective does not start, and ``STATUS.error`` and ``STATUS.done`` are set.
A START that is not refused is accepted, even when its configuration is
then rejected. ``done`` rises once the last result has left ``m_axis``. The
core sets it within 8 clk cycles after the last result and the last own
partial have left the block.
``done``, ``error``, ``refused`` and ``dropped`` clear on the next START that
is accepted. A refused START sets ``refused`` and leaves ``done`` and
``error`` as they were. While a START handshake is open, ``STATUS`` reads
``busy`` as 1 and every other field as 0. A read of CTRL returns 0.
ABORT stops the running collective, frees every slot and sets ``done`` and
``error``. Writes to COORD, RING, FORMAT, LENGTH and COLL_ID while busy are
ignored with ``apb_pslverr``.

``STATUS`` crosses from the core to the APB side as one value. From an
accepted START on, each read shows either ``busy`` as 1, or ``done`` as 1
with the collective's final ``error`` and ``dropped``, never a mix of two
states of the core. The exception is the reads just after ``presetn``,
which show ``STATUS`` as 0 (section Resets). While ``busy`` is 1, ``error``
and ``dropped`` can still change, and after a core reset ``dropped`` in a
read that shows ``busy`` can hold any value. A change in the core shows in every read
whose access phase ends five ``pclk`` cycles or more after it, which covers
four cycles, the 555 ps bound of the crossing and the setup time of the
synchronizer. START and ABORT cross as a four-phase request and
acknowledge, and ``busy`` is set from the moment START is written.

TAP and memory BIST
===================

The TAP follows IEEE 1149.1 with a 4-bit instruction register. The
instructions are listed below.

============ ====== ==== ===========================================================
Instruction  Code   DR   Function
============ ====== ==== ===========================================================
IDCODE       0001   32   0x1ABE0001, selected after TAP reset
MBIST_CTRL   0010   1    update with 1 requests a march test of all 24 macros
MBIST_STATUS 0011   26   bit 0 done, bit 1 refused, bits 25:2 fail (macro 4p+k)
BYPASS       1111   1
============ ====== ==== ===========================================================

Other codes select BYPASS. The memory BIST runs a March C- test (10 operations
a word) with solid and checkerboard backgrounds on the four macros of every
partition in parallel, at core speed. It takes about 2,700 core cycles.
``done`` rises when every partition has finished and stays until the next
request. ``fail`` bit ``4p + k`` is set when macro ``k`` of partition ``p``
returned a wrong word. A request while a collective runs is refused.
A collective START while the BIST runs is refused. The BIST overwrites the
partial-sum buffers.

Resets
======

Each reset is asserted asynchronously and released synchronously to its own
clock. The minimum lengths and the effect of each reset alone are listed
below.

=========== ================ =====================================================
Reset       Minimum length   Effect of this reset alone
=========== ================ =====================================================
``rst_n``   16 clk cycles    aborts the collective and the BIST, clears every
                             queue, slot, credit and grant, and drops a START or
                             MBIST request that is pending in the core; the
                             link layers reset with it; ``STATUS`` then reads
                             busy, done, error and dropped as 0
``presetn`` 4 pclk cycles    returns the registers to their reset values; a
                             START that has not yet reached the core is dropped
``trst_n``  4 tck cycles     resets the TAP to Test-Logic-Reset with IDCODE; a
                             pending MBIST request is dropped, a running BIST
                             finishes
=========== ================ =====================================================

No port accepts a transfer while the logic behind it is in reset:
``s_axis_tready`` and every ``rx_credit`` are 0 and no ``tx_valid`` or
``m_axis_tvalid`` is 1 during ``rst_n`` and for the cycles of the reset
pipeline after it. ``apb_pready`` rises at the third rising edge of ``pclk``
after ``presetn`` rises, and an access whose setup phase comes earlier gets
wait states. The ``STATUS`` synchronizers are reset with the registers and
hold the core's state only from the fourth edge, so a read that ends at the
fourth or fifth rising edge shows ``STATUS`` as 0, and later reads show the
core's state. An access in the first cycle after a reset ends is served
normally.

Partition interface
===================

The partition ``are_port`` is the same for all six ports and learns its
port number and steps from its configuration inputs. Every partition input
and output is registered inside the partition. The ports of ``are_port``
are listed below.

========================= ===== ===== ===================================================
Port                      Dir   Width Function
========================= ===== ===== ===================================================
``clk``                   in    1     core clock
``rst_n``                 in    1     synchronous reset, active low, pipelined by the top
``link_rx_*``              both  -     as at the top, without the port suffix
``link_tx_*``              both  -     as at the top, without the port suffix
``xbar_in_valid``         in    1     own partial from the crossbar
``xbar_in_flit``          in    256
``xbar_in_tag``           in    21    bit 20 BF16, 19:16 step, 15:0 flit index
``xbar_in_credit``        out   1     one crossbar input queue entry freed (8 entries)
``xbar_out_valid``        out   1     sum to the crossbar
``xbar_out_flit``         out   256
``xbar_out_tag``          out   21    step at the destination, flit index (BF16 bit 0)
``xbar_out_dest``         out   3     destination port, 6 for the local endpoint
``xbar_out_credit``       in    1     one crossbar source buffer entry freed (4 entries)
``cfg_id``                in    4     collective identifier
``cfg_bf16``              in    1     input format
``cfg_length``            in    16    vector length in FP32 flits
``cfg_nsteps``            in    3     number of steps on this port (0 to 4)
``cfg_steps``             in    16    step numbers, 4 bits each, ascending, entry 0 low
``cfg_next``              in    12    destination of each entry's sums, 3 bits each (6: the last step)
``ctl_start``             in    1     one-cycle pulse, configuration valid
``ctl_abort``             in    1     one-cycle pulse
``ctl_done``              out   1     every step of this port has finished
``ctl_error``             out   1     a flit was dropped as unexpected (sticky to start)
``ctl_resv_valid``        out   1     this port granted a slot to the crossbar this cycle
``ctl_resv_step``         out   4     step of that slot
``ctl_grant_valid``       in    6     crossbar grant of port q seen by the top (bit q)
``ctl_grant_step``        in    24    step of each, 4 bits per port
``mbist_start``           in    1     one-cycle pulse
``mbist_done``            out   1     level until the next start
``mbist_fail``            out   4     one flag for each macro
``test_mode``             in    1
``scan_en``               in    1
``scan_in``               in    8
``scan_out``              out   8
========================= ===== ===== ===================================================

A port grants the slot of flit ``f`` to the crossbar once the slot is
reserved and its link partner's granted total for the step exceeds ``f``,
one slot a cycle. A BF16 own partial covers the slots of ``f`` and
``f + 1``, and the local endpoint sends it only once both are granted to
the crossbar, so its link grant is then held. A
partition that sends a sum of step ``s`` to port ``q`` for step ``s + 1``
counts the crossbar grants of step ``s + 1`` that ``ctl_grant_valid[q]``
and ``ctl_grant_step`` report, and sends flit ``f`` only once that count
exceeds ``f`` (``f + 1`` for a BF16 flit). The local endpoint does the same
for step 0. It is the only source of BF16 flits, since every sum is FP32.
