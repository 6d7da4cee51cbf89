# Abaco-ARE

Abaco-ARE is the in-network allreduce engine of a torus fabric router. It
reduces a vector of FP32 or BF16 elements along X, then Y, then Z by
recursive doubling, adding partial vectors from its six link ports in
eight-element flits with a fixed combining order, so every node ends with
the same bits. It is built in ASAP7 at 900 MHz as six copies of one hardened
port partition (`are_port`, four 128x64 register-file macros each) under one
top (`are_top`) that holds the crossbar, the collective sequencer, the APB3
registers, the local stream endpoint and the TAP with memory BIST.

**Status: not signed off.** The RTL at the head of the repository carries
four repairs made after the last complete layout of the top, listed below;
it passes the testbench, coverage and mutants at both levels and the
protocol models. The partition (`are_port`) of this RTL is signed off:
`make signoff-are_port` on the final database that make builds from
synthesis at commit `b21dd33` gives SIGNOFF PASS (run 37, which repeats
run 36's figures to the digit; setup +4.4 ps at SS, hold +7.2 ps at FF,
IR drop 0.366% on VDD and 0.559% on VSS; `runs/21_rebuild.rst`). The top
(`are_top`) of this RTL has no finished layout: its flow from synthesis
on run 37's views (run 38) stopped in its first repair round (`make
eco-are_top`, after the global route and the main route's first
iteration), whose route met pins without access point four times and
gave up, so it has no final database, netlist, GDS or
sign-off run, and nothing of it is timed on routed wires, the 555 ps
clk-to-pclk bound of the STATUS crossing included (a reading at its
global route meets that bound by 120.7 ps).

The delivered top is therefore the last finished layout, run 23 (RTL
`f642903`, flow `d4db9f0`, `runs/16_top_eco4_route.rst`), and it carries
the four faults that the repairs below mend, two of them serious: grants
of an aborted collective count for the next one, so operands go into slots
that were never reserved, and the crossbar's shared queues deadlock a
torus. Its databases were not kept from one machine to the next. Its whole
sign-off run passes placement (the taps), routing, LVS and IR, with
shift-mode hold at SS met, and leaves setup -7.4 ps at SS on 4 stream
output endpoints and -27.1 ps on 2 link outputs, hold -14.8 ps at FF (89
endpoints in mode func, 124 in shift), slew on 61 pins at SS and clock pin
slew of 63.9 ps at TT on 2 registers (against 60 ps). The scripts of a
fifth repair round on run 23's route (`runs/17_top_eco5_held_route.rst`),
which never routed clean, stay in the tree outside the build; the make
rule `eco5-are_top` of commit `edef4b7` runs them on run 23's databases.
Flat timing, the DRC's M4.W.3 markers (a limit of sign-off itself, with
`scripts/drc_blackbox_pins.py` standing in) and the plain outer channels
are open as well. Every miss is a row of `signoff/pending`.

The build folder is not kept from one machine to the next. Every stage
repeats exactly at any pinned thread count, so make rebuilds the same
databases: the partition from synthesis to views took 2 h 43 min at 12
threads (run 37), and the top's flow from synthesis to the first repair
round 1 h 26 min at 8 threads, with routes at 12 (run 38).

The repairs after the last layout are listed below with the tests that
failed before them and pass after them.

| Repair | RTL commit | Test |
|---|---|---|
| Grants kept while a port is idle carry their identifier, and a START takes only those of its own | `24edddc` | bench runs `slot_protocol` (late grant of an aborted collective) and `resets` (late grants after a core reset) |
| A port grants a slot to the crossbar only once its link partner has granted the slot's flit, so no crossbar queue holds a flit that cannot drain | `4ec6c85` | bench run `ring8_x2` (a step 0 or step 1 partner held after flit 45); the message model's variants with the old rule deadlock |
| `STATUS` crosses to `pclk` as one code that changes one bit a step, with the dropped count held once done | `6948f5d` | `tests/unit/are_apb_regs_tb.sv` and `tests/unit/are_status_tb.sv` (per-bit arrival times) |
| `STATUS.dropped` counts every wrong-tuser flit, also those taken around an ABORT | `0c1da41` | bench run `apb` |

**RTL freeze** was declared at commit `f642903`: the RTL (`rtl/`) and the
macro's model (`sim/`) as they stand there are the ones every layout run
from run 07 on was built from. The four repairs above are the only changes
to `rtl/` since, each with its reason in its commit message.

![Routed port partition](runs/are_port_routed.png)

The routed partition of run 36 (the repaired RTL; run 37's picture has the
same pixels), signal wires over
cells: four register-file macros across the middle, link logic toward the
north (outer) edge and the crossbar port toward the south (inner) edge,
with the M6 supply straps as pins along both long edges (`make
route-image-are_port`, scaled to 1,000 pixels). The placed partition is in `runs/are_port_placed.png`.

![Routed top](runs/are_top_routed.png)

The routed top of run 23, signal wires only (supply straps and fill
hidden): the six partitions as outlines, three in each row with the south
row mirrored, the link ports along the north and south edges with the
rows of their buffers in the outer channels, and the spine's routing
between the rows.

## Targets and measured results

Each figure names the commit and the run that gave it (`runs/runs.rst`). The partition's layout figures are of the repaired RTL (`10e9ed0`, run 37, which repeats run 36); the top's layout figures, and the figures that add both levels, are of RTL `f642903` (run 23), since the top of the repaired RTL has no finished layout.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock, partition | 900 MHz (1.111 ns), SS 0.63 V 100 C, 5% OCV, 30 ps setup and 8 ps hold uncertainty, extracted | setup +4.4 ps (func, SS), hold +7.2 ps (FF), shift +5.64 ns (RTL f642903, run 10: +0.6 ps, +3.3 ps) | run 37 (signoff, whole run, SIGNOFF PASS; run 36 the same); RTL 10e9ed0, flow b21dd33 | met |
| Core clock, top | the same | setup -7.4 ps (func, SS; 4 endpoints from `m_axis_tready`), output setup -27.1 ps (2 link outputs from the core reset synchronizer), hold -14.8 ps (FF; 89 endpoints in func, 124 in shift), shift hold at SS met (run 21: setup -78.5 ps, hold -5.9 ps on 8 endpoints; run 18: hold -41.4 ps at FF, shift hold -155.1 ps at SS) | run 23 (signoff, whole run); RTL f642903, flow d4db9f0 | open |
| Clock pin slew, top | at most 60 ps at TT at every register | 63.9 ps on 2 of 14,697 registers (`spine_flit[231]` of source 2; run 21: 58.6 ps worst, run 17: 179.7 ps on 3 pins); the fifth round's edit puts a leaf buffer beside each (run 26), not yet routed clean | run 23 (signoff clocks) | open |
| Slew and link port buffers, top | 320 ps at most; a buffer between every link port and the partition | slew over on 61 pins at SS, 17 at TT, 5 at FF (`u_xbar.entry_tag[280]/SI` 579.5 ps worst; run 21: 209 pins at SS); 3,504 port buffers, none missing, placed in the outer channels (see the channels row) | run 23 (signoff electrical) | slew open, buffers met |
| Throughput | adds per cycle per lane at least 5.7 | 24.0 adds a cycle at 4 lanes, 6.0 a lane | bench run workload (signoff bench) at `40d341d` | met in RTL simulation |
| Completing-flit latency | at most 14 cycles | 12 cycles | bench run latency at `40d341d` | met in RTL simulation |
| Top size | about 18,000 instances | 60,933 cells synthesized (51,042 without buffers and ties, as sign-off counts them); 75,770 placed cells without fill, decaps, taps and the partitions, 354,161 placed instances with them | run 23 (signoff size, final stage) | off the estimate |
| Partition size | about 23,000 instances (planned cells 46,000) | 40,930 cells synthesized, 44,579 placed | run 37 | off the estimate (runs/01), within the plan's limit |
| Plain channels, top | plain channels of at most 12 um | the channels between partitions are 10 um and plain; the outer channels (10 um, between each row and the north or south die edge) hold cell rows with the 3,504 link port buffers and the 328 link delay cells at the buffers' outputs, with their rails, taps and strap stacks | run 23 (`flow/are_top/port_buffers.tcl`, `flow/are_top/eco4.tcl`; runs/15_top_eco4.rst) | open |
| Partition shape | 2:1 at 54% starting utilization | 2.0:1 at 54.0% | run 03; flow/check_floorplan.tcl | met |
| Static IR drop, partition | 0.6% of 0.63 V at the workload's power | VDD 0.366%, VSS 0.559% at 30.01 mW, with supply stacks at the rails' dead ends beside the register files (`flow/are_port/grid_patch.py`); run 35 without them: VDD 0.685%, VSS 1.09% | run 37 (signoff ir; run 36 the same) | met |
| Static IR drop, top | 1.8% | VDD 1.73%, VSS 1.63% at 213.4 mW, the six partitions' 180.0 mW included | run 21 (signoff ir; run 18 the same); flow 6056756 | met |
| Static IR drop at 1.25 times peak power | 3% per rail, both levels added | VDD 2.875%, VSS 2.780% (partition 0.568% and 0.587% plus the top's 1.729% and 1.634% with the partitions' current, times 1.25 at the measured peak-to-workload ratio of 1.0012); `make ir-reports` on the final databases of runs 10 and 18 gives 2.880% and 2.783% (runs/11_ir_reports.rst) | scripts/peak_activity.py and scripts/ir_peak.py on the partition's whole run and run 18 (both RTL f642903); not yet measured with the repaired RTL's layouts, since the top has none | met at RTL f642903 |
| Peak-to-workload power ratio | every lane and macro busy each cycle | 1.0012 (adder lanes busy 0.9975 at least, macro reads 0.50 and writes 0.48 at the 4-lane ceiling of 0.5 flit a cycle, in sign-off's power window) | scripts/peak_activity.py on the workload run | measured |
| Macro power | each macro counted at 3.0 mW | 12.06 mW for four (3.0 mW each plus their output switching) | run 37 (signoff power) | met within 0.07 mW |
| SLVT share | at most 32% of instances | 0.00% | scripts/slvt_share.py on both final netlists, run 23 | met |
| Keep-out bands (R7) | M4 and M6 at most 50%, no overflow | routed tracks at the keep-out's west edge: M4 64.3% and 64.0%, M6 55.8% and 56.9%; at the median cut line across it M4 37.0% and 34.5%, M6 31.0% and 32.6% (run 15's global route, by guides: M4 75.3% and 69.5%, no overflow) | scripts/band_wires.py on run 23's final DEF | open |
| Strap track shares | partition M5 and M6 at most 15%; top spine M5 and M6 10%, M7 20% | partition within (M5 6.7%, M6 11.4%); top spine M5 6.5%, M6 11.2%, M7 18.2%, M7 over the partitions 36.7% | make ir-reports (scripts/grid_tracks.py) on runs 10 and 18 | open (top M6 and M7) |
| Testbench | every run passes | 12 of 12 runs at both levels (17.3 s of simulation at the top); the STATUS unit benches pass in Verilator and Icarus; the partition's development bench passes at 4 lanes and fails its stall check at 8 (design review W1) | signoff bench at both levels and `tests/unit/run.sh status` at `40d341d` | met |
| Coverage | 90% of lines and branches | 99.7% of lines, 98.5% of branches | signoff coverage at `40d341d` | met |
| Mutants | 85% of 30, 70% of 20 in control | top 26 of 30 and 18 of 20, partition 28 of 30 and 17 of 20; among the survivors, one inverts bit 3 of the kept grant total of step 7 on port `xn` (`u_port_xn.u_link_tx.granted`), which no test can see through the top, since the sequencer gives an X port only steps 0 to 3 | signoff mutants at `40d341d` | met |
| Memory BIST | passes on the final netlist | passes on the final flat netlist (all 24 macros) | scripts/mbist_netlist.sh, run 23 (RTL f642903) | met at RTL f642903; the repaired RTL has no final netlist yet |
| Scan shift | every chain of the final netlists | 52 chains pass, longest 3,653 flops | scripts/scan_shift.sh on both final netlists, run 23 (RTL f642903) | met at RTL f642903 |
| Routing, DRC, LVS | clean | partition clean (0 router markers, routing, drc and lvs pass; run 37); top: the router's last iteration has no marker, sign-off's routing and LVS pass, and the DRC's spacing rules too; DRC leaves only the 332 M4.W.3 markers on the undrawn register files' supply pins (a sign-off limit, tried again on this GDS; `scripts/drc_blackbox_pins.py` stands in); run 21 left one router marker, run 18 232 routing markers and 55 LVS shorts | run 37; run 23 (flow d4db9f0) | partition met, top met but for the M4.W.3 tool row |
| Four-state reset | no control output unknown after reset (Icarus) | no control output unknown | scripts/four_state.sh on both final netlists, run 23 (RTL f642903) | met at RTL f642903 |
| Flat timing | both modes, SS and FF, final netlists and SPEF of both levels | func: setup -54.5 ps (SS; the core reset synchronizer to `link_zp_rx_credit`), hold -8.1 ps (SS) and -32.6 ps (FF); shift: hold -11.2 ps (SS) and -32.6 ps (FF); every hold miss at FF and every miss inside a partition is in `u_port_xp`, whose clock pin sees 194.7 ps of slew at SS from its detoured feed (inside: setup -1.9 ps at SS, hold -3.4 ps at FF); the other five partitions meet inside; run 21: setup -78.5 ps, hold -8.9 ps (FF), shift hold -11.3 ps (FF) | scripts/flat_timing.tcl on run 23's files | open |

## Using the repository

The project needs these tools on the path: `signoff` (the machine's
sign-off command, which judges every level), OpenROAD, Yosys (with
`read_slang`), Verilator, Icarus Verilog, KLayout and Python 3 with
docutils, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. `make model` installs the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make test` | the landing checks that CI runs (`.ci/run`): documents, the STATUS unit benches, `signoff run --only lock,design,bench,mutants` at both levels (with coverage at the top), the partition through global placement, its floorplan check, and `signoff run --early` at both levels; a run of `.ci/run` on a clean clone with an empty HOME took 16 minutes (966 s, most of it the top's bench, coverage and mutants at 514 s) at commit 10c5e35, and 19 minutes (1,129 s; the top's part 578 s) at commit 5e733ef with the IR and flat timing runs beside it, and 1,171 s at commit 7815b70 with a flat timing run beside it, and 1,107 s at commit 9c5afc2, and 1,197 s at commit 6056756 with the top's sign-off run beside it, and 1,194 s at commit 1518068, and 1,276 s at commit 1f66f83, and 1,625 s at commit cf58e73 with the top's sign-off run beside it, and 1,715 s at commit b39fdbf with a held route of the top beside it, and 1,869 s at commit 4ebe6f0 (8 checks, the STATUS unit benches 36 s of it), and 2,202 s at commit 7ae4274 with the partition's route beside it, and 2,321 s at commit abf4a6e with two partition routes beside it, and 2,154 s at commit 9cbad90 with the partition's route beside it, and 1,408 s at commit b21dd33 on a new machine with the partition's route beside it, and 1,423 s at commit 4c565cf with the top's route beside it |
| `make place-are_port`, `make place-are_top` | a level through global placement, each stage saved under `build/LEVEL/` |
| `make cts-are_port` | the partition's clock tree (then routing, GDS and views through `flow/flow.mk`) |
| `make eco-are_top` | the ECO round on the routed top (shift-mode clock balance, slew and timing repair, then the router again), between route and final |
| `make eco2-are_top` | the second repair round on the routed top: shift-mode hold on extracted wires, link port buffers in the outer channels, clock leaf buffers, slew repeaters and functional repair, then a route of the changed nets in a session of its own that keeps every other wire; the final stage reads it |
| `make eco3-are_top` | the third repair round on the second round's routed top and its extracted wires, with the kit's clock gates timed as sign-off times them: functional mode at SS (slew repeaters, a delay cell ahead of the stream output's clock gate, setup and hold repair), at FF with SS loaded as well, so that hold buffers keep setup at SS (the link inputs' delay cells by their hold slack, hold repair), shift-mode hold at SS and at FF; then every signal wire is dropped, the cells of the densest 10 um bins take a site of padding a side, every net is routed globally (`eco3_grt.tcl`) and then in detail (`eco3_route.tcl`, at most 16 iterations), and clock gates whose enable misses setup take their LVT twin where hold at FF allows (`eco3_vt.tcl`); the final stage reads it |
| `make eco4-are_top` | the fourth repair round on the third round's routed top and its extracted wires, SS and FF loaded (`eco4.tcl`): slew and capacitance repair, setup repair, a second delay cell behind each link input short of 15 ps of hold, 15 ps of hold uncertainty at the spine registers that take the partitions' outputs during hold repair, and a tap beside every cell over 28 um from one of its row (`taps.tcl`); then every net is routed globally (`eco4_grt.tcl`) and in detail (`route_all.tcl`, at most 16 iterations); the final stage reads it, and the fifth round starts from it |
| `make ir-reports` | static drop of both final databases at 1.25 times peak per rail, with worst locations, drop maps and the straps' track shares, into `build/ir-reports/` (reads `build/peak/peak_ratio.txt`, or `PEAK_RATIO=`) |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlists, SPEF and SDC by mode of both levels, with the IR reports, into `build/handoff/`, indexed in `MANIFEST.txt` |
| `make signoff` | rebuilds both levels, runs `signoff` whole on each and the project's own checks (four-state reset, SLVT share, scan shift, MBIST on the flat netlist, flat timing, the workload's busy fractions and peak-to-workload ratio, IR drop at 1.25 times peak power and the IR reports, and the stand-in for the register files' M4.W.3 markers); the top's main route and the routes of its first three repair rounds stop after their first iteration, since the third and fourth rounds route every net again (27 to 30 minutes each at 12 threads in runs 16, 17, 21 and 23), and the fourth round's route runs to its end (202.8 min in run 23); the partition's main route took 119 minutes at 6 threads (run 28); the top's open items make the run fail; `make bands-are_top` gives the routed band use |
| `make model` | the Murphi models of the slot protocol and the pipeline, ten variants (outside CI; each verifier's C takes about 11 minutes to compile here, and each runs in under a minute) |
| `tests/unit/run.sh`, `tests/port/run.sh` | unit benches of the lanes, BIST and `STATUS` (`tests/unit/run.sh status` runs only the last), and the partition's development bench |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `are_pkg.sv` holds the constants |
| `sim/` | the simulation model of the register-file macro |
| `tb/` | the self-checking top-level testbench and its reference |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | SDC by level and mode (ps, fF) |
| `flow/` | the Tcl flow library and its make rules |
| `signoff/`, `designs/` | sign-off configurations, the locked limits, design files |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, models, design review |
| `runs/` | the table of runs, run records and layout pictures |
| `tests/` | unit and development benches, test inputs in `tests/cases/` |
