#!/usr/bin/env python3
# ============================================================================
# ir_peak.py  Static IR drop of both levels at 1.25 times peak
# ============================================================================
"""usage: ir_peak.py (--ratio X | --ratio-file FILE) [--partition DIR] [--top DIR] [--limit PERCENT]

Each DIR is a level's sign-off folder, whose report.json holds the drop of
each rail and the power of the workload run. The drops of both levels are
added and scaled by 1.25 times the peak-to-workload power ratio, given as X
or read from the line PEAK_RATIO of FILE (written by peak_activity.py). A
FILE also names the power of each level that its ratio was found with, and
must agree with both report.json files.
"""

import argparse
import json
import re
import sys
from pathlib import Path

LIMIT_PERCENT = 3.0
PEAK_FACTOR = 1.25
PORTS = 6
POWER_TOLERANCE_MW = 0.001


class Missing(Exception):
    pass


def read_ratio(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError:
        raise Missing(f"ratio file {path} is missing")
    ratio = None
    powers = {}
    for line in lines:
        fields = line.split()
        try:
            if len(fields) == 2 and fields[0] == "PEAK_RATIO":
                ratio = float(fields[1])
            elif len(fields) == 2 and fields[0] == "LANES_BUSY":
                float(fields[1])
            elif len(fields) == 4 and fields[0] == "LEVEL":
                powers[fields[1]] = float(fields[2])
            else:
                raise ValueError
        except ValueError:
            raise Missing(f"unparsed line in {path}: {line!r}")
    if ratio is None:
        raise Missing(f"no line PEAK_RATIO in {path}")
    if set(powers) != {"partition", "top"}:
        raise Missing(f"{path} does not give the power of both levels")
    return ratio, powers


def figure(report, name):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise Missing(f"figure {name} is missing")
    return float(value)


def read_level(label, folder):
    path = Path(folder) / "report.json"
    try:
        report = json.loads(path.read_text())
    except OSError:
        raise Missing(f"{label}: {path} is missing")
    except json.JSONDecodeError as error:
        raise Missing(f"{label}: {path} cannot be read ({error})")

    checks = report.get("checks", {})
    for name in ("power", "ir"):
        status = checks.get(name, {}).get("status")
        if status not in ("pass", "fail"):
            raise Missing(f"{label}: check {name} has no result in {path} (status {status})")

    # drop of each rail
    drops = {}
    for item in checks["ir"].get("items", []):
        rail = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not rail:
            continue
        value = re.match(r"([0-9.]+) %", item.get("text", ""))
        if not value:
            raise Missing(f"{label}: unparsed drop of {rail.group(1)}: {item.get('text')!r}")
        drops[rail.group(1)] = float(value.group(1))
    if not drops:
        raise Missing(f"{label}: no drop/RAIL item in the ir check of {path}")

    # the run that gave the power
    run = None
    for item in checks["power"].get("items", []):
        if item.get("name") == "total":
            found = re.search(r" on the run (\S+),", item.get("text", ""))
            run = found.group(1) if found else None
    if not run or "workload" not in run:
        raise Missing(f"{label}: the power of {path} does not come from the workload run ({run})")

    try:
        level = {
            "path": path,
            "verdict": report.get("verdict", "?"),
            "run": run,
            "drops": drops,
            "power_mw": figure(report, "power_mw"),
            "adds_per_cycle": figure(report, "bench_adds_per_cycle"),
            "lanes": figure(report, "bench_adder_lanes"),
        }
    except Missing as error:
        raise Missing(f"{label}: {error} in {path}")
    if level["adds_per_cycle"] <= 0 or level["lanes"] <= 0:
        raise Missing(f"{label}: the workload's add rate in {path} is not positive")
    return level


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--ratio", type=float, help="peak-to-workload power ratio")
    source.add_argument("--ratio-file", help="output of peak_activity.py")
    parser.add_argument("--partition", default="build/signoff/are_port")
    parser.add_argument("--top", default="build/signoff/are_top")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="percent, default %(default)s")
    arguments = parser.parse_args()

    # Both levels
    levels = {}
    missing = []
    for label, folder in (("partition", arguments.partition), ("top", arguments.top)):
        try:
            levels[label] = read_level(label, folder)
        except Missing as error:
            missing.append(str(error))
            continue
        level = levels[label]
        drops = "  ".join(f"{rail} {value:.3f}%" for rail, value in sorted(level["drops"].items()))
        print(f"ir-peak: {label:<9} {level['power_mw']:8.2f} mW on {level['run']}, {drops} "
              f"(run {level['verdict']}, {level['path']})")

    # Peak-to-workload ratio
    ratio = arguments.ratio
    if arguments.ratio_file:
        try:
            ratio, powers = read_ratio(arguments.ratio_file)
        except Missing as error:
            missing.append(str(error))
            powers = {}
        for label, level in levels.items():
            if label in powers and abs(powers[label] - level["power_mw"]) > POWER_TOLERANCE_MW:
                missing.append(f"{label}: the ratio was found at {powers[label]:.3f} mW, "
                               f"and {level['path']} gives {level['power_mw']:.3f} mW")
    if ratio is not None and not ratio >= 1.0:
        missing.append(f"peak-to-workload ratio {ratio} is below 1.0")
    for label, level in levels.items():
        print(f"ir-peak: {label:<9} workload {level['adds_per_cycle']:.3f} adds a cycle against "
              f"{PORTS * level['lanes']:.0f} at full rate ({PORTS} ports x {level['lanes']:.0f} lanes)")
    if ratio is not None:
        print(f"ir-peak: peak-to-workload ratio {ratio:.4f} ({arguments.ratio_file or '--ratio'})")

    if missing:
        for message in missing:
            print(f"ir-peak: missing: {message}")
        print("IR-PEAK FAIL: a level's figures or the ratio are missing, so the sum cannot be judged")
        sys.exit(1)

    rails = sorted(set(levels["partition"]["drops"]) | set(levels["top"]["drops"]))
    failed = False
    print(f"ir-peak: rail  partition      top      sum  at {PEAK_FACTOR} x {ratio:.4f}  limit")
    for rail in rails:
        if rail not in levels["partition"]["drops"] or rail not in levels["top"]["drops"]:
            print(f"ir-peak: {rail:<5} is not measured at both levels")
            failed = True
            continue
        partition = levels["partition"]["drops"][rail]
        top = levels["top"]["drops"][rail]
        peak = PEAK_FACTOR * ratio * (partition + top)
        over = peak > arguments.limit
        failed = failed or over
        print(f"ir-peak: {rail:<5} {partition:8.3f}% {top:7.3f}% {partition + top:7.3f}% {peak:12.3f}%"
              f" {arguments.limit:8.1f}%{'  over' if over else ''}")

    if failed:
        print("IR-PEAK FAIL")
        sys.exit(1)
    print("IR-PEAK PASS")


if __name__ == "__main__":
    main()
