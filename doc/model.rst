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
(or of two neighbouring nodes), the crossbar and the local endpoint. Every
action is one event, and the events of different units interleave freely.
``model/are_pipeline.m`` is a cycle model of the S1 to S5 pipeline of one
partition with its slot table and both inputs. Each rule firing is one
clock cycle, with the input valids and the crossbar's readiness chosen
freely in every cycle.

Both models use the ``stuck`` deadlock check of Rumur, so a state in which
no event can occur before the full result has left is an error. A
``liveness`` property also requires that the full result can still be
reached from every state, which rules out a loop that never finishes.
Fields that a unit does not use in a state (a free slot, an empty queue
entry) are undefined, so that they do not multiply the states.

Message model
=============

Configurations
--------------

The message model runs at the smallest size at which requests collide: two
slots for each port, one-entry crossbar inputs, a three-flit vector, a
two-deep transmitter queue of own partials and two link credits. The two
configurations are listed below.

=============== ====================================== =====================================
Constant        ``RING = 8``                           ``RING = 4``, ``PAIR = 1``
=============== ====================================== =====================================
nodes modelled  node 5 (-X: steps 0 and 2, +X: step 1) node 0 (+X: steps 0 and 1) and
                                                       node 1 (-X: step 0, +X: step 1)
remote partners nodes 4, 7 and 1                       nodes 2 (of node 0) and 3 (of node 1)
link modelled   none, every partner is remote          node 0 +X to node 1 -X, both ways
=============== ====================================== =====================================

A remote partner grants each flit of its step as soon as one of its two
slots is free, and sends its own operand at any time once granted. Its
operands take a link credit and enter the receive queue of the port. Its
grants are applied to the port at once.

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
deadlock     a state with no event before the last result is an error; the
             last result must stay reachable from every state
clean end    after the last result every queue is empty, every slot free
             and every grant sent
============ ===============================================================

Results
-------

The runs of ``make model`` gave the figures below (verifier time only).
Each Rumur verifier takes 4 to 5 minutes to compile at ``-O2``, because the
nested state records produce about 11 MB of C.

=========================== ==================== ========== ======= =========
Variant                     Switch               Outcome    States  Time
=========================== ==================== ========== ======= =========
``message_ring8``           none                 no error   24,553  2 s
``message_ring8_old_xbar``  ``OLD_XBAR_RULE=1``  deadlock   17,534  below 1 s
``message_ring4``           none                 no error   362,279 52 s
``message_ring4_old_grant`` ``OLD_GRANT_RULE=1`` deadlock   3,107   below 1 s
=========================== ==================== ========== ======= =========

With the rules of the interface (reservation before every send, write-back
of sums that cannot leave, grant-only flits whenever no data flit can
leave) neither configuration has an error or a deadlock. The old rules
deadlock as shown in `Counterexamples`_.

Cut-down and left out
---------------------

The ring of 8 was first run with node 4 modelled as well. That run, even
without the liveness check, was stopped after 200 s with 5,340,000 states
explored and 616,000 still queued, so node 4 is a remote partner in the ring of 8 and the link
between two modelled nodes is checked in the ring of 4 only.

The message model leaves out:

* BF16 flits, which cover two slots
* the rule that sends a grant-only flit ahead of data when 8 or more grants
  of another step are pending, which needs more than 8 flits
* collective identifiers, stale flits, abort and reset
* crossbar latency and the fairness of its round-robin arbiters, since the
  order of events is free
* a remote partner that waits for its own inputs, so a wait that closes
  through nodes outside the model is not seen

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
D5 The transmitter keeps own partials in a queue in arrival order and
   sends the oldest one once granted. The crossbar input queue does not
   release an own partial while that queue is full. The models use 2
   entries.
D6 A data flit carries every pending grant of its own step (at most 15).
D7 A port reserves a slot in the cycle that the slot becomes free, always
   in the shared order.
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
The deadlock is reached at node 5 of the ring of 8 in 26 events:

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

Under the old rule a grant-only flit leaves only while the transmitter
holds no data. The deadlock is reached between nodes 0 and 1 of the ring
of 4 in 11 events:

#. ``s_axis`` of node 0 sends flit 0, and ``s_axis`` of node 1 sends flits
   0 and 1, each into its step 0 slot. Each own partial is queued in its
   transmitter.
#. Node 1's +X sends a grant-only flit of step 1 to node 3, which sends
   its flits 0 and 1 of step 1.
#. Node 0's transmitter holds own flit 0 and waits for a grant of step 0
   from node 1. Node 1's transmitter holds flits 0 and 1 and waits for a
   grant from node 0.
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

Running
=======

``make model`` (the ``model`` target in ``model/model.mk``) installs Rumur
when it is missing and writes each variant, its C, its verifier and its
log to ``build/model/``. Each result line starts with ``MODEL PASS`` or
``MODEL FAIL``, and a counterexample stands in the variant's log with
every state. A verifier that runs past 300 s fails.
