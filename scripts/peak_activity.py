#!/usr/bin/env python3
# ============================================================================
# peak_activity.py  Workload busy fractions and peak-to-workload power ratio
# ============================================================================
"""usage: peak_activity.py [--partition DIR] [--top DIR] [--out FOLDER] [--jobs N]

Each DIR is a level's sign-off folder. The testbench's workload run
(+test=workload) is built on the RTL in Verilator with tb/are_busy_monitor.sv
bound in, and run with the clock period of designs/are_top.json. Busy cycles
are counted over the clock edges of sign-off's power window, from the
figure bench_steady_start_ns to bench_steady_end_ns of DIR/report.json:

  lane       the adder lane's first stage holds a valid operation
  read       the macro's read enable is asserted
  write      the macro's write enable is asserted
  in, out    a flit is valid on the torus link (data: an FP32 or BF16 flit)

Peak model. At peak power every adder lane holds a valid operation in each
cycle. The logic's dynamic power scales as 1/f, where f is the busy fraction
of the lanes, taken as the lowest mean over the lanes of one partition. Each
macro's 3.0 mW is taken as its peak, so the macro group does not scale, nor
do the clock tree, leakage and pads. The figures read from each report.json
(power check, in mW) are power_mw, clock_power_mw, macro_power_mw,
leakage_power_mw, pad_power_mw, sequential_power_mw and combinational_power_mw.
The report does not split leakage by group, so all of it is taken out of the
sequential and combinational groups:

  logic      = sequential + combinational - leakage
  partition  ratio_p = (power - logic + logic / f) / power
  top        ratio_t = (power - logic - macro + macro * ratio_p + logic / f) / power

The top's macro group is the six partitions, so it scales with ratio_p.
PEAK_RATIO is the larger of ratio_p and ratio_t. It is printed and written
to FOLDER/peak_ratio.txt with the power of each level, for ir_peak.py.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MONITOR = "tb/are_busy_monitor.sv"
MACRO_MODEL = "sim/fakeregfile_128x64.sv"
GATE_MODELS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
PORTS = ["xp", "xn", "yp", "yn", "zp", "zn"]
MACROS = 4
GROUP_TOLERANCE = 0.005
BUILD_SECONDS = 1800
RUN_SECONDS = 300

BUSY = re.compile(r"^BUSY are_top_tb\.dut\.u_port_(\w+)\.(\S+) (\d+) (\d+)$")
LANE = re.compile(r"u_add_path\.g_lanes\d+\.g_lane\[(\d+)\]\.u_add\.lane_busy")
MACRO = re.compile(r"u_psum_buffer\.u_sram(\d+)\.(read|write)_busy")
LINK = re.compile(r"(link_in|link_in_data|link_out|link_out_data)_busy")


class Failed(Exception):
    pass


def figure(report, name, path):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise Failed(f"figure {name} is missing in {path}")
    return float(value)


def read_level(label, folder):
    path = Path(folder) / "report.json"
    try:
        report = json.loads(path.read_text())
    except OSError:
        raise Failed(f"{label}: {path} is missing")
    except json.JSONDecodeError as error:
        raise Failed(f"{label}: {path} cannot be read ({error})")

    power = report.get("checks", {}).get("power", {})
    if power.get("status") not in ("pass", "fail"):
        raise Failed(f"{label}: check power has no result in {path}")
    run = None
    for item in power.get("items", []):
        if item.get("name") == "total":
            found = re.search(r" on the run (\S+),", item.get("text", ""))
            run = found.group(1) if found else None
    if run != "test=workload":
        raise Failed(f"{label}: the power of {path} does not come from the run test=workload ({run})")

    names = ["power", "clock_power", "macro_power", "leakage_power", "pad_power",
             "sequential_power", "combinational_power"]
    level = {name.replace("_power", ""): figure(report, name + "_mw", path) for name in names}
    level["start_ns"] = figure(report, "bench_steady_start_ns", path)
    level["end_ns"] = figure(report, "bench_steady_end_ns", path)
    level["lanes"] = figure(report, "bench_adder_lanes", path)
    level["path"] = path

    groups = level["clock"] + level["macro"] + level["pad"] + level["sequential"] + level["combinational"]
    if abs(groups - level["power"]) > GROUP_TOLERANCE * level["power"]:
        raise Failed(f"{label}: the groups of {path} add up to {groups:.3f} mW, not {level['power']:.3f} mW")
    level["logic"] = level["sequential"] + level["combinational"] - level["leakage"]
    if level["logic"] <= 0 or level["end_ns"] <= level["start_ns"]:
        raise Failed(f"{label}: logic power or window of {path} is not positive")
    return level


def run_logged(command, log, seconds, cwd):
    with open(log, "w") as stream:
        stream.write(" ".join(command) + "\n\n")
        stream.flush()
        try:
            result = subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT, timeout=seconds)
        except subprocess.TimeoutExpired:
            raise Failed(f"{command[0]} ran past {seconds} s, see {log}")
        except OSError as error:
            raise Failed(f"{command[0]} cannot start ({error})")
    if result.returncode != 0:
        raise Failed(f"{command[0]} exited with {result.returncode}, see {log}")


def simulate(out, jobs, start_ns, end_ns):
    if shutil.which("verilator") is None:
        raise Failed("verilator is not on the path")
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise Failed("FLOW_HOME is not set, so the clock gate's model cannot be found")
    gate_models = Path(flow_home) / GATE_MODELS
    if not gate_models.is_file():
        raise Failed(f"{gate_models} is missing")

    design = json.loads((ROOT / "designs/are_top.json").read_text())
    period_ns = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk")
    sources = [MACRO_MODEL, str(gate_models)] + design["files"] + design["bench"]["files"] + [MONITOR]

    # Build
    objects = out / "obj"
    shutil.rmtree(objects, ignore_errors=True)
    build = ["verilator", "--binary", "--timing", "-j", str(jobs), "--timescale", "1ns/1ps",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
             "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-SPECIFYIGN",
             "--x-initial", "unique", "--x-assign", "unique",
             "--top-module", design["bench"]["top"], "-Mdir", str(objects), "-o", "bench"] + sources
    print(f"peak-activity: building the testbench, log {out / 'build.log'}", flush=True)
    run_logged(build, out / "build.log", BUILD_SECONDS, ROOT)

    # Workload run
    run = [str(objects / "bench"), "+verilator+seed+1", "+test=workload", f"+period_ns={period_ns}",
           f"+busy_from_ns={start_ns}", f"+busy_to_ns={end_ns}"]
    print(f"peak-activity: running test=workload, log {out / 'run.log'}", flush=True)
    run_logged(run, out / "run.log", RUN_SECONDS, ROOT)
    return (out / "run.log").read_text()


def parse_run(text, start_ns, end_ns):
    if not re.search(r"^BENCH PASS$", text, re.M):
        raise Failed("the workload run did not end with BENCH PASS")
    for name, expected in (("steady_start_ns", start_ns), ("steady_end_ns", end_ns)):
        found = re.search(rf"^FIGURE {name} (\S+)$", text, re.M)
        if not found or abs(float(found.group(1)) - expected) > 1e-6:
            raise Failed(f"the run's {name} is {found.group(1) if found else 'missing'}, "
                         f"and sign-off's is {expected}: not the same run")
    found = re.search(r"^FIGURE adder_lanes (\d+)$", text, re.M)
    if not found:
        raise Failed("the run gives no adder_lanes figure")
    lanes = int(found.group(1))

    counts = defaultdict(dict)
    cycles = set()
    for line in text.splitlines():
        if not line.startswith("BUSY"):
            continue
        found = BUSY.match(line)
        if not found:
            raise Failed(f"unparsed monitor line: {line!r}")
        port, where, busy, total = found.group(1), found.group(2), int(found.group(3)), int(found.group(4))
        if lane := LANE.fullmatch(where):
            key = ("lane", int(lane.group(1)))
        elif macro := MACRO.fullmatch(where):
            key = (macro.group(2), int(macro.group(1)))
        elif link := LINK.fullmatch(where):
            key = (link.group(1), 0)
        else:
            raise Failed(f"unknown monitor {where} in line {line!r}")
        if key in counts[port]:
            raise Failed(f"monitor {port} {where} is reported twice")
        counts[port][key] = busy / total if total else None
        cycles.add(total)

    # every monitor once, over the same edges
    expected = {("lane", k) for k in range(lanes)}
    expected |= {(kind, k) for kind in ("read", "write") for k in range(MACROS)}
    expected |= {(kind, 0) for kind in ("link_in", "link_in_data", "link_out", "link_out_data")}
    if sorted(counts) != sorted(PORTS):
        raise Failed(f"monitors report partitions {sorted(counts)}, not {sorted(PORTS)}")
    for port in PORTS:
        if set(counts[port]) != expected:
            raise Failed(f"partition {port}: monitors {sorted(set(counts[port]) ^ expected)} are missing or extra")
    if len(cycles) != 1 or 0 in cycles:
        raise Failed(f"the monitors count different or no clock edges in the window: {sorted(cycles)}")
    return lanes, cycles.pop(), counts


def main():
    parser = argparse.ArgumentParser(usage=__doc__.splitlines()[0][7:],
                                     description="\n".join(__doc__.splitlines()[2:]),
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--partition", default="build/signoff/are_port")
    parser.add_argument("--top", default="build/signoff/are_top")
    parser.add_argument("--out", default="build/peak")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    out = Path(arguments.out).absolute()
    out.mkdir(parents=True, exist_ok=True)
    result = out / "peak_ratio.txt"
    result.unlink(missing_ok=True)

    try:
        partition = read_level("partition", arguments.partition)
        top = read_level("top", arguments.top)
        for name in ("start_ns", "end_ns", "lanes"):
            if partition[name] != top[name]:
                raise Failed(f"the levels' workload runs differ in {name}: {partition[name]} and {top[name]}")
        start_ns, end_ns = partition["start_ns"], partition["end_ns"]

        text = simulate(out, arguments.jobs, start_ns, end_ns)
        lanes, cycles, counts = parse_run(text, start_ns, end_ns)
        if lanes != partition["lanes"]:
            raise Failed(f"the run has {lanes} adder lanes and sign-off's {partition['lanes']:.0f}")
    except Failed as error:
        print(f"PEAK-ACTIVITY FAIL: {error}")
        sys.exit(1)

    # Busy fractions
    ceiling = lanes / 8.0
    print(f"peak-activity: test=workload, {start_ns} to {end_ns} ns, {cycles} clock edges, {lanes} lanes")
    print(f"peak-activity: fraction of the edges with the lane valid, the macro enable asserted or a link flit; "
          f"a partition takes at most {ceiling:.2f} flit a cycle at {lanes} lanes")
    lane_heads = " ".join(f"lane{k}" for k in range(lanes))
    read_heads = " ".join(f"read{k}" for k in range(MACROS))
    write_heads = " ".join(f"write{k}" for k in range(MACROS))
    print(f"peak-activity: port  {lane_heads}  {read_heads}  {write_heads}  "
          f"    in  in_data    out out_data")
    lane_means = {}
    for port in PORTS:
        row = counts[port]
        lane_values = [row[("lane", k)] for k in range(lanes)]
        lane_means[port] = sum(lane_values) / lanes
        cells = [" ".join(f"{value:5.3f}" for value in lane_values),
                 " ".join(f"{row[('read', k)]:5.3f}" for k in range(MACROS)),
                 " ".join(f"{row[('write', k)]:6.3f}" for k in range(MACROS)),
                 f"{row[('link_in', 0)]:6.3f} {row[('link_in_data', 0)]:8.3f} "
                 f"{row[('link_out', 0)]:6.3f} {row[('link_out_data', 0)]:8.3f}"]
        print(f"peak-activity: {port:<4}  " + "  ".join(cells))

    # Peak-to-workload ratio
    lowest_port = min(PORTS, key=lambda port: lane_means[port])
    busy = lane_means[lowest_port]
    if busy <= 0:
        print("PEAK-ACTIVITY FAIL: the lanes are never busy in the window")
        sys.exit(1)
    ratio_partition = (partition["power"] - partition["logic"] + partition["logic"] / busy) / partition["power"]
    top_fixed = top["power"] - top["logic"] - top["macro"]
    ratio_top = (top_fixed + top["macro"] * ratio_partition + top["logic"] / busy) / top["power"]
    ratio = max(ratio_partition, ratio_top)

    print(f"peak-activity: lanes busy {busy:.4f} (lowest partition mean, {lowest_port}), "
          f"all lanes {sum(lane_means.values()) / len(PORTS):.4f}")
    print("peak-activity: level       power   clock   macro leakage     pad   logic  logic at peak   ratio")
    for label, level, level_ratio in (("partition", partition, ratio_partition), ("top", top, ratio_top)):
        print(f"peak-activity: {label:<9} {level['power']:7.3f} {level['clock']:7.3f} {level['macro']:7.3f} "
              f"{level['leakage']:7.3f} {level['pad']:7.3f} {level['logic']:7.3f} {level['logic'] / busy:14.3f} "
              f"{level_ratio:7.4f}  ({level['path']})")

    lines = [f"PEAK_RATIO {ratio:.4f}",
             f"LANES_BUSY {busy:.4f}",
             f"LEVEL partition {partition['power']:.4f} {Path(arguments.partition)}",
             f"LEVEL top {top['power']:.4f} {Path(arguments.top)}"]
    result.write_text("\n".join(lines) + "\n")
    print(f"peak-activity: written {result}")
    print(f"PEAK_RATIO {ratio:.4f}")


if __name__ == "__main__":
    main()
