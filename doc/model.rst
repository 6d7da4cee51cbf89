=============================
Abaco-ARE Protocol Models
=============================

.. sectnum::

Models
======

The slot protocol is checked by two Murphi models, run with Rumur
2025.02.02 (Debian package ``rumur``). The generated C is compiled with
``-O2 -mcx16`` and the verifier runs on one thread. ``make model`` runs
every variant below and fails when a variant that must pass reports an
error, or when a variant that must fail does not report its counterexample.
A variant is selected by setting the constants at the top of the model.

``model/are_message.m`` is a message model of the partitions of one node
(or of two neighbouring nodes), their crossbar input queues and source
buffers, the crossbar and the local endpoint. Every action is one event,
and the events of different units interleave freely.
``model/are_pipeline.m`` is a cycle model of the S1 to S5 pipeline of one
partition with its slot table and both inputs. Each rule firing is one
clock cycle, with the input valids and the crossbar's readiness chosen
freely in every cycle.

Both models use the ``stuck`` deadlock check of Rumur, so a state in which
no event can occur before the full result has left is an error. A
``liveness`` property also requires that the full result can still be
reached from every state, which rules out a loop that never finishes. In
the message model every event moves a flit or a grant forward, so no state
repeats and the deadlock check alone gives the same verdict. The ring of 4
runs without the liveness property for that reason (section `Cut-down and
left out`_).
Fields that a unit does not use in a state (a free slot, an empty queue
entry) are undefined, so that they do not multiply the states.

Message model
=============

Configurations
--------------

The message model runs at the smallest size at which requests collide: two
slots for each port, a three-flit vector, two link credits, a one-entry
crossbar input queue for each port and a one-entry source buffer for each
port. The crossbar input queue is read by S1 and by the transmitter in
order, each through its own pointer, and its entry is freed once both have
taken it. A sum enters the source buffer of its port once its destination
has granted its slot to the crossbar, and the head of the source buffer
moves to the destination's crossbar input queue once that queue has room.
The two configurations are listed below.

=============== ====================================== =====================================
Constant        ``RING = 8``                           ``RING = 4``, ``PAIR = 1``
=============== ====================================== =====================================
nodes modelled  node 5 (-X: steps 0 and 2, +X: step 1) node 0 (+X: steps 0 and 1) and
                                                       node 1 (-X: step 0, +X: step 1)
remote partners nodes 4, 7 and 1                       nodes 2 (of node 0) and 3 (of node 1)
link modelled   none, every partner is remote          node 0 +X to node 1 -X, both ways
=============== ====================================== =====================================

A remote partner grants each flit of its step as soon as one of its slots
is free, and sends its own operand at any time once granted. Its operands
take a link credit and enter the receive queue of the port. Its grants are
applied to the port at once. With ``STOP_STEP`` set, the remote partner of
that step grants and sends only the flits below ``STOP_FLIT``, as a partner
does that waits on the rest of the torus. The run must then still complete
every flit below ``STOP_FLIT`` at the modelled node: its result, and its own
partial to every remote partner. The order argument of the Abaco-ARE
Specification (section Reservations and grants) needs exactly this of each
node, since the oldest flit of the torus has the grants of every partner.

Between two modelled nodes the link layer is folded into the receive queue:
a port holds a credit while the partner's receive queue has a free entry.
Every flit, data or grant-only, takes one credit. Grants travel in the
flits themselves, and a data flit carries every pending grant of its own
step.

Checks
------

The properties below are checked in every state or at every event.

============ ===============================================================
Property     Check
============ ===============================================================
ownership    an operand finds its slot reserved (crossbar and link); a slot
             is never written twice by one input, nor after its sum
data         each sum adds the own partial and the partner's partial of the
             same flit after the same steps; each result is the sum over
             the whole ring
order        own partials and link operands of a step arrive in flit order;
             results leave in flit order
grants       a grant names a step of the port, and no step is granted more
             flits than the vector holds
deadlock     a state with no event before the last result (before every flit
             below ``STOP_FLIT`` has completed) is an error; the last result
             must stay reachable from every state
clean end    after the last result every queue is empty, every slot free
             and every grant sent
============ ===============================================================

Results
-------

The variants of ``make model``, run on the models of commit a9c8965, gave
the figures below (verifier time only). Each Rumur verifier takes about 11
minutes to compile at ``-O2``, because the nested state records produce
about 14 MB of C. The switch ``OLD_XBAR_GRANT=1`` grants a slot to the crossbar once it is
reserved, without the link grant of its own partial.

================================ ============================================= ========== ======= =========
Variant                          Switches                                      Outcome    States  Time
================================ ============================================= ========== ======= =========
``message_ring8``                none                                          no error   33,486  3 s
``message_ring8_old_xbar``       ``OLD_XBAR_RULE=1``                           deadlock   16,889  1 s
``message_ring8_stop1``          ``STOP_STEP=1 SLOTS=3``                       no error   5,962   below 1 s
``message_ring8_stop1_reserved`` ``STOP_STEP=1 SLOTS=3 OLD_XBAR_GRANT=1``      deadlock   14,026  1 s
``message_ring8_stop0``          ``STOP_STEP=0``                               no error   1,592   1 s
``message_ring8_stop0_reserved`` ``STOP_STEP=0 OLD_XBAR_GRANT=1``              deadlock   2,550   below 1 s
``message_ring4``                ``CHECK_LIVENESS=0``                          no error   872,750 41 s
``message_ring4_old_grant``      ``OLD_GRANT_RULE=1 OLD_XBAR_GRANT=1``         deadlock   1,787   below 1 s
================================ ============================================= ========== ======= =========

``STOP_FLIT`` is 1 in the stop variants. With the rules of the interface
(reservation before every send, a crossbar grant only with the link grant
of the own partial, write-back of sums that cannot leave, grant-only flits
whenever no data flit can leave) no configuration has an error or a
deadlock. The old rules deadlock as shown in `Counterexamples`_. The stop
of step 1 needs three slots at -X, since the blocked sum of flit 2 must hold
its slot while the step 2 slots of flits 0 and 1 are still held.

Cut-down and left out
---------------------

The ring of 8 was first run with node 4 modelled as well. That run, even
without the liveness check, was stopped after 200 s with 5,340,000 states
explored and 616,000 still queued, so node 4 is a remote partner in the
ring of 8 and the link between two modelled nodes is checked in the ring of
4 only.

With the crossbar input queues and source buffers, the ring of 4 has
872,750 states. With the liveness check its verifier gave no verdict in
300 s, where the exploration alone takes 41 s, so ``message_ring4`` runs with
``CHECK_LIVENESS=0`` and relies on the deadlock check, which gives the same
verdict (section `Models`_). The stop variants run in the ring of 8 only.
A stop of step 1 in the ring of 4 with three slots and the crossbar grant
on the reservation alone showed no deadlock (223,538 states), because there
the blocked sum and its next step share port +X of node 0, and the case
would need a fourth slot.

The message model leaves out:

* BF16 flits, which cover two slots
* the rule that sends a grant-only flit ahead of data when 8 or more grants
  of another step are pending, which needs more than 8 flits
* collective identifiers, stale flits, abort and reset
* crossbar latency and the fairness of its round-robin arbiters, since the
  order of events is free
* queues deeper than one entry, and the local endpoint's queues, which
  take its flits in order to the port of step 0
* a remote partner that waits for its own inputs, so a wait that closes
  through nodes outside the model is seen only as a partner that stops

Pipeline model
==============

Scope
-----

The pipeline model holds one partition serving one step, with 8 slots and
a 16-flit vector. The slot of flit ``f`` is ``f mod 8``, since sums leave
in flit order and a slot is reserved again for flit ``f + 8`` in the cycle
that the sum of flit ``f`` leaves. Each input presents the operands of its
reserved flits in order and holds an operand until S1 takes it. The model
has the stages below.

===== ================================================================
Stage Work in the model
===== ================================================================
S1    slot lookup, first or second operand, hazard check, bypass
      select, read address; input arbitration
S2    first operand: buffer write; second operand: read data or bypass
      data, operand check
S3    adder
S4    adder
S5    sum leaves to the crossbar in flit order, or is written back
===== ================================================================

The stalls and priorities of the interface are modelled as written: two
first operands or two second operands in one cycle take the link input
first; the link and crossbar operands of one slot in one cycle are added
without a buffer read; a write-back wins the write port over a
first-operand write; an add wins the read port over a read that sends a
written-back sum. Nothing else stalls.

Each check runs in every cycle. The adder's two operands must be one link
and one crossbar operand of the slot's own flit. A second operand that
reads its slot must find the first operand already in the buffer, unless
the hazard check has selected the bypass. Every sum that leaves must be
its slot's sum, in flit order. The liveness property requires that every
sum can still leave.

Results
-------

The runs of ``make model`` gave the figures below. The stale-write variant
is the old rule of finding P1 (`Counterexamples`_).

=========================== ======================= ================ ======== =====
Variant                     Switch                  Outcome          States   Time
=========================== ======================= ================ ======== =====
``pipeline``                none                    no error         58,042   5 s
``pipeline_stale_write``    ``KEEP_STALE_WRITE=1``  wrong sum sent   37,143   1 s
=========================== ======================= ================ ======== =====

A variant with the bypass removed, run by hand, failed on the first possible case (a
second operand one cycle after its first operand), which shows that the
read check can fire. Sizes of 2 slots and 4 flits up to 7 slots and 14
flits were also run. At 4 slots or fewer the stale write cannot occur,
because it needs five write-backs in a row.

The pipeline model leaves out the 4-lane mode (two cycles for each flit in
the lanes), BF16 flits, several steps on one port, the crossbar input
queue and the credit loop of the crossbar. The crossbar's readiness in a
cycle stands for all of these.

Decisions
=========

The documents were silent on the points below. The models use the rule
given here, and the specification must state it.

== ===========================================================================
ID Decision
== ===========================================================================
D1 A first operand from either input is written into the buffer in S2.
   When the write-back of S5 takes the write port, the first-operand write
   waits in S2 and first operands at S1 stall behind it.
D2 When a second operand takes the bypass from a first-operand write that
   is still waiting in S2, that write is cancelled (finding P1).
D3 When the link and crossbar operands of one slot meet in S1, the first
   operand is not written into the buffer.
D4 A written-back sum can be read for sending from the cycle after its
   write-back. The read is made only in a cycle in which the crossbar
   output holds a credit, and the sum takes the crossbar output in the next
   cycle. A sum in S5 in that cycle is written back.
D5 The transmitter sends own partials in arrival order, the oldest one once
   granted. It reads them from the crossbar input queue, whose entry is
   freed once S1 and the transmitter have both taken it. The message model
   uses one entry.
D6 A data flit carries every pending grant of its own step (at most 15).
D7 A port reserves a slot in the cycle that the slot becomes free, always
   in the shared order.
D8 A port grants a slot to the crossbar only once the slot is reserved and
   the link partner has granted the own partial of its flit (findings X1
   and X2).
== ===========================================================================

Counterexamples
===============

Each trace below is the shortest that the verifier found. Each must become
a testbench case on the RTL, with the outcome that the rules of the
interface give.

R1 old crossbar rule (message_ring8_old_xbar)
---------------------------------------------

Under the old rule the crossbar sends an own partial without a reservation
into a one-entry input, and a sum waits in S5 until that input is free.
The deadlock is reached at node 5 of the ring of 8 in 27 events:

#. ``s_axis`` sends flits 0, 1 and 2 of step 0 to -X. Flit 0 is written
   into its reserved slot and sent to node 4.
#. Node 4's flit 0 arrives, and the step 0 sum of flit 0 goes through S5
   to +X. Flit 1 follows the same way.
#. -X reserves its slots for flits 0 and 1 of step 2, and node 1 fills
   both as first operands.
#. Flit 2 of step 0 reaches the head of the -X crossbar input. It has no
   slot, since both slots wait for own partials of step 2.
#. The step 1 sum of flit 0 waits in the S5 of +X for the -X input, so the
   lanes of +X stop, and node 7's flit 1 waits at the head of the +X
   receive queue.

No event can occur. Testbench case: an X ring of 8 at x = 5 (and x = 2)
with 256 flits, the partner at step 2 answering at once and the partner
at step 0 slowly, and a progress watchdog. The rules of the interface must
finish it.

G1 old grant-only rule (message_ring4_old_grant)
------------------------------------------------

Under the old rules a grant-only flit leaves only while the transmitter
holds no data, and an own partial enters the crossbar once its slot is
reserved. The deadlock is reached between nodes 0 and 1 of the ring of 4
in 9 events:

#. ``s_axis`` of each node sends flit 0 into its step 0 slot. Each own
   partial waits in its crossbar input queue for the transmitter.
#. Node 1's +X sends a grant-only flit of step 1 to node 3, which sends
   its flits 0 and 1 of step 1.
#. Node 0's transmitter holds own flit 0 and waits for a grant of step 0
   from node 1, and node 1's transmitter waits in the same way for node 0.
#. Both ports hold pending grants of step 0 but data is waiting, so
   neither sends a grant-only flit.

Both receive queues are empty at the deadlock, so it needs no credit to
run out: own data in both transmitters before the first grant-only flit
leaves is enough. Testbench case: a ring of 4 (and a ring of 2) in which
both nodes' own partials of step 0 reach the transmitters before any link
flit leaves, for example by starting the partner late. Grant-only flits
must leave and the collective must finish.

P1 stale first-operand write (pipeline_stale_write)
---------------------------------------------------

Without D2 a first-operand write that the write-backs hold back lands on
top of its slot's written-back sum. The wrong sum leaves in cycle 13:

#. Cycle 1: the crossbar operand of flit 0 enters S1. The crossbar output
   is not ready in cycles 1 to 7.
#. Cycles 2 to 5: the link operand of flit ``f`` and the crossbar operand
   of flit ``f + 1`` enter S1 together (``f`` = 0 to 3).
#. Cycle 6: the link operand of flit 4 enters S1 and takes the bypass from
   the crossbar operand of flit 4, whose write waits in S2 because S5
   writes back the sums of flits 0 to 4 in cycles 6 to 10.
#. Cycles 8 to 12: the crossbar output is ready, and the written-back sums
   are read and leave in order.
#. Cycle 11: S5 is empty, so the held write of flit 4's first operand
   lands on slot 4, over the sum written back in cycle 10.
#. Cycle 12: slot 4 is read to send, and cycle 13 sends the crossbar
   operand of flit 4 instead of its sum.

Testbench case: hold ``xbar_out_credit`` at 0, present the crossbar and
link operands as above (crossbar one flit ahead, one flit a cycle), then
return the credits. Every sum must match the reference model.

X1 crossbar grant on the reservation, step 1 stopped (message_ring8_stop1_reserved)
--------------------------------------------------------------------------------------

With ``OLD_XBAR_GRANT=1`` a sum enters its source buffer once the slot of
its next step is reserved. Node 7, the step 1 partner of node 5, grants and
sends flit 0 only. The deadlock is reached at node 5 in 35 events:

#. ``s_axis`` sends flits 0 and 1 of step 0 to -X, which sends both to node
   4. Node 4's flits 0 and 1 arrive, and the step 0 sums of both go through
   the -X source buffer to +X.
#. +X sends its own partial of flit 0 to node 7. The own partial of flit 1
   stays in the +X crossbar input queue, since node 7 does not grant it.
#. ``s_axis`` sends flit 2, node 4's flit 2 arrives, and the step 0 sum of
   flit 2 enters the -X source buffer, whose head then waits for the +X
   input.
#. Node 7's flit 0 arrives, the step 1 sum of flit 0 reaches -X, and node
   1's flit 0 arrives. The result of flit 0 waits in its slot for the -X
   source buffer.

No event can occur, although flit 0 has every operand. With the crossbar
grant of D8 the step 0 sum of flit 1 stays in its slot at -X, and the
result of flit 0 leaves. Testbench case: an X ring of 8 at x = 2 with 99
flits, the partners of steps 0 and 2 granting every flit and the partner
of step 1 stopped at flit 45. Exactly 46 results must leave ``m_axis``.

X2 crossbar grant on the reservation, step 0 stopped (message_ring8_stop0_reserved)
--------------------------------------------------------------------------------------

Node 4, the step 0 partner of node 5, grants and sends flit 0 only. The
deadlock is reached at node 5 in 23 events:

#. ``s_axis`` sends flit 0 to -X, which sends it to node 4. Node 4's flit 0
   arrives, and the step 0 sum goes through the -X source buffer to +X.
#. ``s_axis`` sends flit 1 into the -X crossbar input queue, where it waits
   for a grant that node 4 does not give.
#. +X sends its own partial of flit 0 to node 7 and node 7's flit 0
   arrives. The step 1 sum of flit 0 waits at the head of the +X source
   buffer for the -X input.

No event can occur, although flit 0 has every operand. Testbench case: as
X1 with the partner of step 0 stopped at flit 45 instead. Exactly 46 results
must leave ``m_axis``.

Running
=======

``make model`` (the ``model`` target in ``model/model.mk``) installs Rumur
when it is missing and writes each variant, its C, its verifier and its
log to ``build/model/``. Each result line starts with ``MODEL PASS`` or
``MODEL FAIL``, and a counterexample stands in the variant's log with
every state. A verifier that runs past 300 s fails.
