==========================================================================
RTL repairs after the layout: grants, crossbar, STATUS and drops
==========================================================================

Four faults of the RTL were mended after run 27, each with a test that
failed on the RTL before the mend and passes after it. No layout run
carries the mends yet. The runs below are simulations and model runs, and
the bench figures are those of commit 40d341d.

Grants of an earlier collective
===============================

While a port was idle, its transmitter added the grants of every flit
whose identifier was not the last one finished to 12 totals that did not
record the collective, and START took them for the new collective. A late
grant-only flit of an aborted collective, or any grant after a core reset,
let the port send into slots that its partner had not reserved. Each kept
total now carries its identifier, a grant of another identifier starts it
again, and START takes only totals of its own identifier (commit
``24edddc``).

Crossbar deadlock
=================

A crossbar source buffer is one queue for every destination, and a sum
entered it once the next slot was reserved. An own partial waiting for its
link grant kept its entry of the destination's crossbar input queue, so a
younger sum at the head of a source buffer held back older sums to other
destinations, the local endpoint included. A port now grants the slot of
flit f to the crossbar only once the link partner's granted total exceeds
f, so every own partial in a crossbar input queue can leave (commit
``4ec6c85``). The message model gained the crossbar input queues and
source buffers, and its variants with the old rule deadlock.

STATUS across the crossing
==========================

Busy, done and error had a synchronizer each and were read together, so
one read could show done without error after an ABORT, or neither busy nor
done at a normal end. They now cross as one 3-bit code that changes one
bit a core edge, with the Gray-coded dropped count held while the code
shows done, and every clk-to-pclk path is bounded at 555 ps (commit
``6948f5d``). The sequencer counted drops only in state RUN, and the local
endpoint formed a drop with ``input_run``, so the wrong-tuser flits taken in
the cycles around an ABORT were lost; every drop pulse is now counted
(commit ``0c1da41``).

Before and after
================

The tests and their outcomes are listed below.

=================================== ============================================ =====================================
Test                                Before the mend                              After
=================================== ============================================ =====================================
``slot_protocol``, late grant of    BENCH FAIL: port xp sent step 0 index 0      BENCH PASS
an aborted collective               into a slot that was not granted
``resets``, grants after a core     BENCH FAIL, the same line                    BENCH PASS
reset
``resets``, stale flits with 15     BENCH FAIL: port xp sent step 0 index 6      BENCH PASS
grants after a core reset           into a slot that was not granted
``ring8_x2``, step 1 partner held   45 results on m_axis after 6,000 cycles,     46, then completion
after flit 45                       46 expected
``ring8_x2``, step 0 partner held   41 results after 1,000 cycles                46, then completion
after flit 45
``apb``, wrong-tuser flits around   STATUS.dropped 125 after 128 handshakes      128
an ABORT
``are_apb_regs_tb`` (old ports)     busy 0, done 1, error 0 at an ABORT; busy    passes on the new ports, fails
                                    0, done 0 at a normal end                    with delays up to 2.2 ns
``are_status_tb``, old sequencer    reads with neither busy nor done, and        passes with 0 to 555 ps a wire
and register file                   counts three short
message model, ring of 8            deadlock with the old crossbar rule          no error
=================================== ============================================ =====================================

An eight-node ring of the top, with link flits held 1 to 170 cycles and
LENGTH 85 to 100, hung in 23 of 100 seeds before the crossbar mend and
passed 400 of 400 after. That bench was not committed.

What is unchecked
=================

No layout carries the mends, so the 555 ps clk-to-pclk bound and the new
crossbar-grant path in the slot table (a 17-bit compare and a four-way
pick) are not timed, and their area is not measured. The torus forms of
the grant fault (four nodes on a ring of 4) were not simulated. The
partition development bench fails its stall check at 8 lanes, as before
the mends (design review W1).
