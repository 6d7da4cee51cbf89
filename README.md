# Abaco-ARE

Abaco-ARE is the in-network allreduce engine of a torus fabric router. It
reduces a vector of FP32 or BF16 elements along X, then Y, then Z by
recursive doubling, adding partial vectors from its six link ports in
eight-element flits with a fixed combining order, so every node ends with
the same bits. It is built in ASAP7 at 900 MHz as six copies of one hardened
port partition (`are_port`, four 128x64 register-file macros each) under one
top (`are_top`) that holds the crossbar, the collective sequencer, the APB3
registers, the local stream endpoint and the TAP with memory BIST.

**Status: not signed off.** Both levels are synthesized and placed at full
size; the partition also has its clock tree. Routing, GDS and a whole
sign-off run are open (see the table and `signoff/pending`).

![Placed port partition](runs/are_port_placed.png)

The placed partition: four macros in a row across the middle with their
pins facing east to their lanes, link logic at the north (outer) edge and
the crossbar port at the south (inner) edge.

## Targets and measured results

Each figure names the commit and the run that gave it (`runs/runs.rst`).

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock | 900 MHz (1.111 ns), SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | partition placed +7.9 ps, after clock tree +1.0 ps setup, +4.7 ps hold (estimated parasitics) | runs 03, 04; RTL 28f1bcb, flow 453d64a | open: not routed |
| Throughput | adds per cycle per lane at least 5.7 | 24 adds a cycle at 4 lanes, 6.0 a lane | bench run workload; 9c66c48 | met in RTL simulation |
| Completing-flit latency | at most 14 cycles | 11 cycles | bench run latency; 9c66c48 | met in RTL simulation |
| Partition size | about 23,000 instances (locked plan 46,000) | 40,529 cells synthesized, 42,153 placed instances | runs 01, 03 | off the estimate, within the plan's 1.5 times 46,000 |
| Partition shape | 2:1, 54% starting utilization | 2.0:1, 54.0% | run 03; flow/check_floorplan.tcl | met |
| Static IR drop | 3% at 1.25 x peak: 0.6% partition, 1.8% top at the workload's power | partition 0.50% (estimate from OpenROAD at uniform activity, 34.7 mW) | flow's IR estimate; flow 453d64a | open: sign-off power and drop not run |
| SLVT share | at most 32% of instances | 0.00% | scripts/slvt_share.py on synthesized netlists | met (pre-route) |
| Testbench | every run passes | 11 of 11 runs pass | signoff --only bench; 9c66c48 | met |
| Coverage | 90% lines and branches | passes | signoff --only coverage (top) | met |
| Mutants | 85% of 30, 70% of 20 in control | 73.3% (22 of 30) of all; control passes | signoff --only mutants (top) | open: survivors need better tests |
| Memory BIST | passes on the final netlist | passes on the synthesized netlists | scripts/mbist_netlist.sh | open: no final netlist |
| Timing in both modes, both corners | no negative slack after routing | not run | | open |

## Using the repository

The project needs these tools on the path: `signoff` (the machine's
sign-off command, which judges every level), OpenROAD, Yosys (with
`read_slang`), Verilator, Icarus Verilog, KLayout and Python 3 with
docutils, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. `make model` installs the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make test` | the landing checks that CI runs (`.ci/run`): documents, `signoff run --only lock,design,bench,mutants` at both levels, the partition through global placement, its floorplan check, and `signoff run --early` at both levels |
| `make place-are_port`, `make place-are_top` | a level through global placement, each stage saved under `build/LEVEL/` |
| `make cts-are_port` | the partition's clock tree |
| `make model` | the Murphi models of the slot protocol and the pipeline (outside CI, about 20 minutes) |
| `tests/unit/run.sh`, `tests/port/run.sh` | unit benches of the lanes and BIST, and the partition's development bench |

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
| `doc/` | specification, interface, models, design review |
| `runs/` | the table of runs, run records and layout pictures |
| `tests/` | unit and development benches, test inputs in `tests/cases/` |
