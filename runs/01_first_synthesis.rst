=====================================
Run 01: first synthesis of the port
=====================================

The first full synthesis of ``are_port`` (Yosys with ABC, ASAP7 SS,
1111 ps, LVT logic and flops) decided the adder lane count. The package
constant ``ADDER_LANES`` may be 8 or 4 and is set to whichever brings the
partition nearest its estimate of 23,000 instances.

The counts below are Yosys's cell counts of the mapped netlist, macros
included, from ``build/are_port/synth_stat.txt`` (first run) and from the
timing study that followed (same recipe, commit ``f0fc79e`` and later).

=========================== ========= ======= ============
Netlist                     Cells     Flops   Area (um2)
=========================== ========= ======= ============
8 lanes, first synthesis    46,539    9,111   7,333
8 lanes, after timing fixes 49,276    9,206   7,658
4 lanes, after timing fixes 44,172    n/a     7,120
=========================== ========= ======= ============

Both counts are about twice the estimate. The flops match the plan's
10,000, but the logic around them (receive and crossbar queues with their
multiplexers, the 128-slot table, the prefix adders added for timing) is
far larger than the 13,000 other cells that the plan allowed for. The lane
count moves the total by only about 5,000 cells, so no lane count brings
the partition near 23,000.

``ADDER_LANES`` is set to 4, the count nearest the estimate. A partition
then adds one FP32 flit every two cycles and the block 24 elements a cycle.
The specification's throughput goal is per lane (at least 5.7 adds per
cycle for each lane, 95% of six), so it holds at either count. The count is
off the estimate by 21,000 cells and is recorded, not padded or cut.
