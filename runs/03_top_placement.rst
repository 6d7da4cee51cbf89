==============================
Run 05: top-level placement
==============================

The top was synthesized with the six partitions as hardened blocks (their
views written from the placed partition of run 03, 168.534 x 85.860 um),
floorplanned, given its power grid and placed. Scan flops were swapped in
(14,439) and stitched into four chains of about 3,610 flops.

The outline follows from the partition. The die is 546.912 x 312.390 um:
10 um channels to the edges, columns one partition width plus 10 um apart,
origins snapped to 0.432 um so that the mirrored copies keep their pins on
track, and a spine of 445 rows (120.15 um). The keep-out lies at
(342.91, 136.19) to (382.91, 176.19) with a placement blockage and routing
obstructions on M1 to M7.

The stage report read ``3_place: setup WNS -3301.2 ps, TNS -196819.4 ps``.
The worst paths ran from ``scan_in[*]`` into the partitions' scan inputs,
timed as a crossing from tck into clk with a 4000 ps input delay inside a
one-cycle bound. The func SDC now bounds scan inputs and outputs by one tck
period less the outside delay, since they carry no data in that mode.

The top's own clk-to-clk paths missed by -140.9 ps. The worst ran from a
crossbar source buffer's count through the round-robin arbiter and about
430 ps of grant fan-out buffers into the 7:1 multiplexers of a destination
(381 ``dest_flit`` endpoints). The crossbar now registers each
destination's grant one cycle ahead together with the buffer entry to read
(3 cycles from pins to pins), so the wide multiplexer starts at registers.
The second path, ``u_sequencer.plan_bit`` to ``cfg_steps`` at -133 ps, and
the core reset synchronizer to ``link_zn_tx_valid`` at -75 ps are open.

Global route of the placed top found no overflow. The bands beside the
keep-out, which the plan's review (R7) limited to half of M4 and M6, read as
follows.

====== ========== ==========
Band   M4 usage   M6 usage
====== ========== ==========
south  47.5%      2.1%
north  50.4%      3.7%
====== ========== ==========

The north band's M4 is 0.4 points over half while M6 is nearly empty.

The static drop of the top's grid was estimated with OpenROAD's
``analyze_power_grid`` fed only at the bump points, at an assumed 220 mW
(30 mW on each partition's pins and 40 mW over the top's cells). VDD read
1.66% and VSS 2.25% against the top's share of 1.8%. These are estimates:
the powers are assumptions, not the workload's.

Run 07 placed the top again with the registered crossbar grant and a flow
step that builds placement-aware buffer trees for every control net with
over 48 loads spread over 150 um. The reset and configuration broadcasts had
run through 15 repeaters in series to about 100 sequencer flops.

===================== ============== ==============
Figure                Run 05         Run 07
===================== ============== ==============
core setup WNS        -140.9 ps      +0.7 ps
hold WNS              +11.5 ps       +11.6 ps
VDD drop (estimate)   1.66%          1.74%
VSS drop (estimate)   2.25%          1.64%
M4 in keep-out bands  47.5%, 50.4%   55.0%, 55.3%
===================== ============== ==============

The drop of run 07 comes from M8 and M9 at 2.0 um (the layer's maximum) and
M7 pairs over each partition that straddle its M6 supply pins. The
estimate puts each partition's current at the middle of each pin, so the
straddle mostly removes an artefact of the model; the drop of an even draw
along the pins was not computed. The tightest placed path is the core reset
synchronizer to ``link_zp_tx_valid`` at +0.7 ps. Twelve slew misses of up to
21 ps remain on crossbar outputs. DRC was not run on the 2.0 um straps.

Not run: the top's clock tree, routing and any sign-off check beyond the
early run.
