=================================
Abaco-ARE Design Review Record
=================================

.. sectnum::

Scope
=====

The plan of Abaco-ARE was reviewed before design work, from the
requirements and the plan alone, by reviewers who had no part in it. Each
fault below was shown with a concrete case worked through the plan. R1 to R7
come from the first review, and R8 to R13 from a second review of the plan.
The fixes are carried by the Abaco-ARE Interface and the Abaco-ARE Specification.

A row stays open until the test or run that covers it has passed. Testbench
runs are named as in the Abaco-ARE Specification (section Verification),
and model variants as in its section Protocol models. The last column gives
the state of the covering runs at commit 9c66c48: the eleven testbench runs
and the partition floorplan check were run at that commit, and the model
results are those of the last ``make model`` run on the models of that
commit. P1 and G1 were found later, by the protocol models, and W1 by the
partition development bench. X1 and X2 were found after the layout, in a
simulation of eight nodes on a ring, and then reproduced by the message
model. V1 to V8 come from a review of three later repairs (crossbar
grants that wait for the link grant, kept grants tied to their identifier,
and ``STATUS`` crossing as one code), made from the requirements and the
documents alone. Their last column gives the state at commit 2135c5e.

Findings
========

The findings are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 29 14 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - Node 5 of an X ring of 8 uses -X, +X, -X. Its -X port grants all 128
       slots to step 0 of a 256-flit vector. A step 2 own partial then
       reaches the head of the -X crossbar input with no slot, and the step 0
       operands that would free the slots wait behind it. The whole ring
       hangs.
     - high
     - Operands are sent only into slots that their destination has
       reserved, over the link and the crossbar. Ports reserve in one order
       shared by all nodes (flit index, then step). A sum that cannot leave
       is written back into its slot and sent later.
     - ``model/are_message.m``, runs ``ring8_x5`` and ``ring8_x2``
     - models as expected, both runs pass
   * - R2
     - Node (1,1,1) of a 4 x 4 x 4 torus in steady state. With G grants in
       each grant-only flit, data takes G/(G+1) of the link. At G = 1 the
       block adds 24 flits a cycle, a ratio of 3.0 against the goal of 5.7.
     - high
     - Grant counts travel in the meta field of all link flits. A grant-only
       flit is sent only when no data flit can leave.
     - run ``workload``
     - pass, 24.0 adds a cycle, 6.0 a lane
   * - R3
     - A crossbar input of one register. Its freed credit reaches the source
       six cycles after the flit left, so one flit passes in seven cycles.
     - medium
     - Each partition has an 8-entry crossbar input queue (a loop of 7
       cycles in the RTL) and each source a 4-entry source buffer (a loop
       of 5 cycles, 3 entries used at 4 lanes).
     - runs ``backpressure`` (20-cycle stall of one destination) and
       ``workload``
     - both runs pass
   * - R4
     - Six adder lanes with lanes 2k and 2k+1 in macro k. Macro 3 has no
       lane, each flit takes two passes, and the rate falls to 0.5 flit a
       cycle (a ratio of 4.0).
     - medium
     - ``ADDER_LANES`` is 4 or 8. With 4 lanes, lane k serves both elements
       of macro k over two cycles, and any other count stops elaboration.
     - run ``workload`` at the chosen count, run 01 (first synthesis)
     - pass at 4 lanes
   * - R5
     - About 10,400 scan flops at 0.3645 um2 take 3,791 um2, more than the
       3,000 um2 that the first outline gave to all cells. A 124 x 62 um
       core starts at 61% to 71% instead of 54%.
     - medium
     - The partition is sized at 54% with each flop counted as its scan
       flop, from the synthesized netlist. The build of commit 9c66c48
       gives 166.374 x 83.700 um.
     - floorplan check of the partition's flow run in CI
     - pass, 54.01%
   * - R6
     - The kit's Liberty view of fakeregfile_128x64 states 1.345 pJ a clock
       edge, 0.013 pJ a pin transition and 128.9 uW of leakage. With only
       the clock power removed a macro counts about 0.55 mW, and a grid that
       passes at that power drops about 4.1% at 1.25 times the true peak.
     - high
     - Sign-off reads a run-time copy of the view with all power groups and
       the leakage removed, and ``[power] macro_mw`` adds 3.0 mW to each
       macro, at the SS corner.
     - partition sign-off power run, ``power/instances.tsv`` at 3.000 mW a
       macro and ``macro_power_mw`` at 12.0
     - run 06: ``macro_power_mw`` 12.07, each macro 3.0 mW plus 16 to 19 uW
       of switching on its output nets, which ``instances.tsv`` lists
       against the macro; open, not exactly 3.000 mW
   * - R7
     - A 110 um spine leaves bands of 35 um beside the keep-out, 638 tracks
       at half of M4 and M6. The north band needs 686: the two buses of
       ``zp``, its scan and MBIST wires, and M6 straps at 15%.
     - medium
     - The bands are sized from all wires that pass the keep-out, with the
       spine's M6 straps held at 10%. The partition's inner edge gives 676
       wires, 41 um bands and a 122 um spine. As built the spine is
       120.15 um and the keep-out lies at x = 343 to 383 um.
     - global route of the top, M4 and M6 usage at most 50% and no overflow
       in the bands beside the keep-out
     - run 07: no overflow, M6 18.5% and 18.2%, M4 55.0% and 55.3%; open,
       M4 over half. Run 23's final DEF, routed tracks
       (``scripts/band_wires.py``): M4 64.3% and 64.0%, M6 55.8% and
       56.9% at the keep-out's west edge, and M4 37.0% and 34.5%, M6
       31.0% and 32.6% at the median cut line across it; the route has no
       marker; open, over half at the edge
   * - R8
     - Node 0 of an X ring of 4 serves steps 0 and 1 on +X. Its step 1
       partner sends flit f first, which is written into the slot. The step
       0 sum of flit f is then written straight into the same slot and
       replaces the partner's operand, so the step 1 sum is wrong.
     - high
     - A sum whose next step is on the same port goes through the crossbar
       and returns as an operand, checked against the slot state.
     - run ``ring4_same_port``, ``model/are_message.m`` with a ring of 4,
       ``model/are_pipeline.m``
     - run passes, models as expected
   * - R9
     - Node 5 of an X ring of 8 exchanges step 2 with node 1, four hops
       away, but its link pins reach only the adjacent node. With
       forwarding, its -X receive queue takes step 0 flits from node 4 and
       step 2 flits from node 1, each sender holding 8 credits for the same
       8 entries, and the queue overflows.
     - high
     - The link layer forwards each flit by its step. Credits run only
       between a port and its own link layer.
     - runs ``ring8_x5`` and ``ring8_x2``
     - both runs pass
   * - R10
     - The -X port of node 5 (ring of 8) serves steps 0 and 2 and reserves
       flit 0 of step 0, then flit 0 of step 2. Its single count of 2 is
       read by node 4 as flits 0 and 1 of step 0, and node 4 sends flit 1
       into a slot that does not exist.
     - high
     - Grant counts are kept for each step and counted in flits of that
       step (``gstep``, ``gcount``). A data flit carries only grants of its
       own step.
     - run ``ring8_x5``, ``model/are_message.m``
     - run passes, model as expected
   * - R11
     - Two partners start a step with own partials waiting and no grants
       received. Each holds the other's grants, but a grant-only flit may
       not leave while data waits, and the data may not leave without a
       grant. Both nodes hang.
     - high
     - A grant-only flit is sent whenever grants are pending and no data
       flit can leave, even while data waits. It also goes ahead of data
       when 8 or more grants of another step are pending.
     - ``model/are_message.m`` (deadlock under the old rule), runs
       ``ring8_x5`` and ``workload``
     - models as expected, runs pass
   * - R12
     - In the last step, the sum of flit f finds the crossbar source buffer
       full and is written back. Flit f + 1 leaves a cycle later, so
       ``m_axis`` gives f + 1 first, and ``tlast`` can come before an
       earlier flit. Under a steady stream of adds the read that sends f
       also keeps losing to reads for adds.
     - high
     - Sums of each step leave their port in flit order, and a later sum is
       written back while an earlier one waits. A read to send wins over a
       read for an add.
     - run ``backpressure``, ``model/are_pipeline.m``
     - run passes, model as expected
   * - R13
     - ``rst_n`` alone in mid-traffic gives the port 8 transmit credits
       while its link layer still holds flits of the aborted collective, so
       the port overruns that queue, or credits are lost and the link runs
       below rate from then on. Flits of the aborted collective that arrive
       after the reset are taken as operands of the next one.
     - high
     - The link layer shares the core reset. Stale flits are dropped by
       their collective identifier and return their credit.
     - run ``resets``
     - run passes
   * - P1
     - Found by the pipeline model. The crossbar output is not ready for
       seven cycles while link and crossbar operands arrive one flit apart.
       The first-operand write of flit 4 waits in W behind five
       write-backs, its second operand takes W's data through the bypass,
       and the held write then lands on slot 4 after its sum has been
       written back. The first operand leaves in place of the sum.
     - high
     - A second operand that takes the bypass from a write held in W
       cancels that write (decision D2).
     - model ``pipeline_stale_write`` (must fail) and ``pipeline``, run
       ``slot_protocol`` (held first-operand writes)
     - models as expected, run not yet among the eleven, not run
   * - G1
     - Found by the message model. Under the plan's first grant-only rule,
       nodes 0 and 1 of a ring of 4 each hold an own partial of step 0
       that waits for the other's grant. Both hold pending grants but data
       waits, so neither sends them. Both receive queues are empty, so the
       deadlock occurs with credits left.
     - high
     - A grant-only flit is sent whenever grants are pending and no data
       flit can leave (as R11).
     - model ``message_ring4_old_grant`` (must deadlock) and
       ``message_ring4``, run ``slot_protocol`` (partner starts late)
     - models as expected, run not yet among the eleven, not run
   * - W1
     - Partition development bench at 8 lanes, a 20-cycle crossbar stall
       in a 200-flit run. The last 64 sums take 125 cycles against 68,
       because the source buffer loop of 5 cycles needs 5 credits at one
       flit a cycle and has 4, and reads that send written-back sums hold
       them.
     - low
     - None. The design builds 4 lanes, which need 3 of the 4 entries. A
       change to 8 lanes needs a fifth source buffer entry.
     - partition development bench at both lane counts
     - 4 lanes pass, 8 lanes fail
   * - X1
     - Node x = 2 of an X ring of 8 (xp: steps 0 and 2, xn: step 1), 99
       flits, the step 1 partner granting flits 0 to 45 only. Own partials
       of flits 46 to 53 fill the xn crossbar input queue while they wait
       for grants, step 0 sums bound for xn head the xp source buffer, and
       step 2 results of flits below 46 wait behind them. Fewer than 46
       results leave ``m_axis`` (45 in the testbench). On a ring of eight
       such nodes with link delays of 1 to 170 cycles these waits close
       into a cycle and the collective hangs.
     - high
     - A port grants a slot to the crossbar only once the slot is reserved
       and the link partner has granted the own partial of its flit
       (decision D8).
     - models ``message_ring8_stop1_reserved`` (must deadlock) and
       ``message_ring8_stop1``, run ``ring8_x2`` (step 1 partner stopped)
     - models as expected, the run's phase is not yet in the testbench
   * - X2
     - The same node with the step 0 partner granting flits 0 to 45 only.
       Own partials of step 0 fill the xp crossbar input queue while they
       wait for grants, and the step 2 own partials of older flits wait
       behind them in the xn source buffer. Fewer than 46 results leave
       ``m_axis``.
     - high
     - As X1.
     - models ``message_ring8_stop0_reserved`` (must deadlock) and
       ``message_ring8_stop0``, run ``ring8_x2`` (step 0 partner stopped)
     - models as expected, no testbench run yet
   * - V1
     - A BF16 flit covers slots f and f + 1, but the documents let a source
       send flit f once its count of crossbar grants exceeded f. Under that
       rule the local endpoint of node 0 of a ring of 2 (BF16, 256 flits,
       ``m_axis_tready`` withheld at random) sends BF16 flit 128 + 2j while
       slot 129 + 2j still holds a written-back sum, and that half is
       dropped with an error. With the step 0 partner of node 5 of a ring
       of 8 stopped at an odd count, BF16 flit 2 waits in the -X crossbar
       input queue for the link grant of flit 3, ahead of older own
       partials (as X2).
     - high
     - The Abaco-ARE Specification and Interface state that a source sends
       flit f once the count exceeds f (f + 1 for a BF16 flit). The local
       endpoint already sends a BF16 flit only when its count of step 0
       crossbar grants covers both flit indices, and every sum is FP32, so
       neither case occurs in the design.
     - none
     - closed by the document
   * - V2
     - Collective A (identifier 1) ends on every node. The START of B
       (identifier 2) is refused at node 5 or its configuration rejected,
       and the other nodes abort B, so node 5 still takes 1 as stale. C
       uses 1 again. Node 4 starts C first, its grants reach the idle -X
       port of node 5 and are dropped as stale, and C hangs at flit 0.
     - medium
     - A rule in the Abaco-ARE Interface (section Collective identifier):
       the identifier of a new collective differs from that of the last
       collective that any node finished or aborted. No RTL change.
     - none
     - closed by the document
   * - V3
     - On a 4 x 8 torus, Z (identifier 3, kx = 0, ky = 3) is aborted while
       a grant-only flit of step 2 from node (0,4) to node (0,0) is still
       in the network. A (identifier 4, kx = 2) runs and ends. In B
       (identifier 5, kx = 2) step 2 of node (0,0) has the partner (0,1)
       on the same +Y port, which starts early and whose grants are kept.
       The late flit of Z replaces them, and B hangs at node (0,0).
     - medium
     - A rule in the Abaco-ARE Interface (section Collective identifier):
       a collective whose RING or COORD differs from that of an aborted
       collective starts only when no flit of the aborted collective
       remains in the network. No RTL change.
     - none
     - closed by the document
   * - V4
     - The slot loop of the Abaco-ARE Specification (section Partial-sum
       buffer) still gave 3 cycles from a grant at the partner's link input
       pins to its own partial out. That own partial now waits for the
       partner's crossbar grant, which passes the top's broadcast and the
       source's count, and a written-back sum then needs a send read and
       the crossbar. R therefore reaches less than the stated 240 cycles at
       4 lanes and 115 at 8. A port with two steps, such as -X of node 5
       in a ring of 8, also holds the slots of its later step through the
       steps in between, which the derivation left out.
     - medium
     - The section derives the loop from the RTL for step 0 (21 + R) and
       for a later step (26 + R), and the mean hold of a port with several
       steps. R may reach 230 cycles for a port with one step, 145 to 148
       for two steps two apart and 114 in the worst set of a ring of 16,
       at 4 lanes.
     - none
     - closed by the document
   * - V5
     - ``STATUS`` was said to show a change in the core within four
       ``pclk`` cycles. Through the 555 ps path, two synchronizer flops and
       the read data register, a read whose access phase ends up to four
       cycles, 555 ps and a setup time after the change can miss it. After
       ``presetn``, ``apb_pready`` rises at the third ``pclk`` edge while
       the synchronizers still hold their reset value, so the first read
       can show idle in the middle of a collective.
     - low
     - The Abaco-ARE Interface (sections APB registers and Resets) and the
       Specification state the bound as five ``pclk`` cycles and give the
       reads after ``presetn`` that show ``STATUS`` as 0. No RTL change.
     - none, the unit testbench of the register file still drives the
       former flag inputs and does not build
     - closed by the document
   * - V6
     - The path of the status code out of done with error (100) was not
       given. A move from 100 to busy (001) at START, or to idle at a core
       reset, would alter two bits, and one to idle would skip the busy
       that the APB side is said to see.
     - low
     - The Abaco-ARE Specification (section Clock domain crossings) gives
       the path that the sequencer takes: 100 to 101 to 001, and then to
       000 or on. No RTL change.
     - none
     - closed by the document
   * - V7
     - Ring of 2, 256 flits, and a consumer that raises ``m_axis_tready``
       only after it has sent ``tlast`` on ``s_axis``. The output queue
       fills, later sums are written back and hold their slots,
       reservations stop and ``s_axis`` stalls. The Abaco-ARE Interface
       did not rule this out.
     - low
     - A rule in the Abaco-ARE Interface (section Local stream):
       ``m_axis_tready`` must not wait for the input vector to be complete.
       No RTL change.
     - none
     - closed by the document
   * - V8
     - The documents disagreed with each other. The completing-flit latency
       was 12 cycles in the text and 11 in the results, the Top section of
       the Specification let the local endpoint send once the slot was
       reserved, the latency condition of the Interface did not ask for the
       partners' grants, and the conflict table had no row for a grant that
       arrives in the cycle of START. No run of ``slot_protocol`` was
       recorded.
     - low
     - The results give 12 cycles from the ``latency`` run at commit
       2135c5e and the twelve runs at that commit, the Top section gives
       the rule of the crossbar grants, the latency condition asks for
       every slot reserved and granted by the partners, and the conflict
       table gives the outcome of a grant in the START cycle.
     - run ``latency``, the twelve testbench runs
     - pass, ``FIGURE completing_latency_cycles 12``, all twelve runs pass

Review of the link port buffers
===============================

The link port buffers in rows added to the outer channels
(``flow/are_top/port_buffers.tcl``) and the keep-out's obstruction spacing
in the second repair round (``flow/are_top/eco2.tcl``) change the floorplan
that the plan fixed. They were reviewed from the requirements, the
specification, the interface and the change alone, by a reviewer with no
part in them. Its findings are listed in the table below, with their state at
run 18, whose route stopped before it finished (``runs/10_top_eco2.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 29 14 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - E1
     - An input's HB4xp67 gives about 36 ps at FF against a deficit of up
       to 33 ps, and the later hold repair cannot add to it, since every
       ``link_*`` net, the new inner ones included, is kept out of repair.
       A pin whose miss sign-off reads 2 ps larger stays open.
     - medium
     - The third repair round (``flow/are_top/eco3_func_ff.tcl``) gives an
       input the RVT delay cell where its hold slack at FF stays under
       20 ps and its setup slack at SS is at least 100 ps; run 19 swapped
       164, and run 21, whose FF session loads SS as well, 57.
     - sign-off timing of runs 18 and 21, hold at FF
     - open: the link inputs' worst hold at FF is +3.0 ps
       (``u_port_xp/link_rx_flit[52]``) in run 21's sign-off at the top
       (run 18: +11.9 ps; run 17: 352 endpoints at -23.9 ps); the flat
       analysis of run 18 read -2.9 ps, and that of run 21 reads hold at FF
       at -8.9 ps worst, whose endpoints were not read further
   * - E2
     - The partition's 450 ps link budget counts 50 ps for the channel,
       which now holds a delay cell.
     - low
     - None yet. The flat timing of run 18 times the whole path.
     - flat timing of run 18
     - open: flat timing of run 18 reads the link inputs' hold at FF at
       -2.9 ps worst (under E1); their setup at SS is not among the paths
       that the flat check lists, which were not read further
   * - E3
     - The M3 strap search checks clearance from the link pins only. Two
       straps of opposite nets on either side of one free gap could land
       96 nm apart, 6 nm between them.
     - low
     - None yet. Reject a candidate closer than a strap and its spacing to
       the previous one.
     - LVS and DRC of run 18
     - open: run 18's LVS finds no short on a supply net (its 55 shorts
       join signal nets where the route's markers stand), but sign-off's
       deck ran on 352 of the die's 1,760 windows, so the channels' straps
       are not judged in full
   * - E4
     - The specification still calls the outer channels plain and keeps M5
       out of them, and the partition's clk and rst_n wires on its outer
       edge are not among the pins that the strap stacks avoid.
     - low
     - The specification's floorplan and grid sections follow the change
       once it is signed off. The stacks' clearance is judged by LVS.
     - LVS of run 18
     - open: as E3; the specification's floorplan and grid sections say
       what the outer channels hold and that they miss the target of plain
       channels

The reviewer found sound the rows' place (2.16 um clear of the
partitions, channels within 12 um), the rails' nets by row orientation,
one stack for each M6 strap in each channel, the stacks' clearance from
the link wires, the supply and taps of every new cell, and the keep-out,
which still blocks M1 to M7 at the minimum space.

Parts found sound
=================

The reviews found these parts of the plan sound: the commutativity argument
for bit-identical sums (canonical NaN, flushed subnormals, BF16 widening),
the port rule for partners in rings of 2 and 2^k, the stage order and bypass
for both arrival orders and for a same-cycle write, S1 and S2 timing at SS
(a 218 ps read with its 10% derate), the 11-cycle completing-flit path
against the bound of 14, the IR split (3% / 1.25 = 2.4% = 0.6% + 1.8%), the
macro area, and the pin counts on the partition and die edges.
