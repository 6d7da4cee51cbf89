#!/usr/bin/env python3
# ============================================================================
# ir_loads.py  Instance loads at 1.25 times peak power
# ============================================================================
"""usage: ir_loads.py --level NAME --signoff DIR --ratio X [--partition-load FILE] --out FILE

Takes each instance's power on the workload run from the level's sign-off
folder (power/instances.tsv, checked against report.json), counts every
register file at 3.0 mW and every partition at the workload power of its
own load file, and scales all of it by the peak-to-workload ratio X and by
1.25.
"""

import argparse
import json
import sys
from pathlib import Path

PEAK_FACTOR = 1.25
MACRO_CELL = "fakeregfile_128x64"
MACRO_WATTS = 3.0e-3
PARTITION_CELL = "are_port"
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class LoadError(Exception):
    pass


def workload_run(folder):
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise LoadError(f"{path} cannot be read ({error})")
    power = report.get("checks", {}).get("power", {})
    if power.get("status") not in ("pass", "fail"):
        raise LoadError(f"check power has no result in {path}")
    for item in power.get("items", []):
        if item.get("name") == "total":
            text = item.get("text", "")
            if " on the run test=workload," in text:
                return text
            raise LoadError(f"the power of {path} is not from the workload run ({text!r})")
    raise LoadError(f"check power of {path} has no total")


def partition_workload(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise LoadError(f"partition load {path} cannot be read ({error})")
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[:2] == ["#", "workload_mw"]:
            return float(words[2]) * 1e-3
    raise LoadError(f"partition load {path} has no workload_mw line")


def read_instances(path, partition_watts):
    try:
        handle = open(path)
    except OSError as error:
        raise LoadError(f"{path} cannot be read ({error})")
    loads = []
    counts = {"cells": 0, "macros": 0, "partitions": 0}
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise LoadError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise LoadError(f"{path}:{number}: unparsed line {line.strip()!r}")
            name, cell = fields[0], fields[1]
            try:
                watts = float(fields[5])
            except ValueError:
                raise LoadError(f"{path}:{number}: unparsed power {fields[5]!r}")
            if cell == MACRO_CELL:
                watts = MACRO_WATTS
                counts["macros"] += 1
            elif cell == PARTITION_CELL:
                if partition_watts is None:
                    raise LoadError(f"{path}:{number}: partition {name} and no --partition-load")
                watts = partition_watts
                counts["partitions"] += 1
            else:
                counts["cells"] += 1
            if watts < 0:
                raise LoadError(f"{path}:{number}: negative power {watts}")
            loads.append((name, watts))
    if not loads:
        raise LoadError(f"{path} lists no instance")
    return loads, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff", required=True, type=Path)
    parser.add_argument("--ratio", required=True)
    parser.add_argument("--partition-load")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    try:
        try:
            ratio = float(arguments.ratio)
        except ValueError:
            raise LoadError(f"peak-to-workload ratio {arguments.ratio!r} is not a number")
        if not ratio >= 1.0:
            raise LoadError(f"peak-to-workload ratio {ratio} is below 1, and the peak cannot draw less than the workload")
        run = workload_run(arguments.signoff)
        partition_watts = partition_workload(arguments.partition_load) if arguments.partition_load else None
        loads, counts = read_instances(arguments.signoff / "power" / "instances.tsv", partition_watts)
    except LoadError as error:
        print(f"ir-loads: {arguments.level}: {error}")
        sys.exit(1)

    # Loads
    workload = sum(watts for _, watts in loads)
    scale = ratio * PEAK_FACTOR
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    partial = arguments.out.with_name(arguments.out.name + ".new")
    with open(partial, "w") as out:
        out.write(f"# level {arguments.level}\n")
        out.write(f"# power {run}\n")
        out.write(f"# workload_mw {1e3 * workload:.6f}\n")
        out.write(f"# peak_ratio {ratio}\n")
        out.write(f"# peak_factor {PEAK_FACTOR}\n")
        out.write(f"# load_mw {1e3 * workload * scale:.6f}\n")
        for name, watts in loads:
            out.write(f"{name}\t{watts * scale:.6e}\n")
    partial.replace(arguments.out)

    print(f"ir-loads: {arguments.level}: {counts['cells']} cells, {counts['macros']} register files at "
          f"{1e3 * MACRO_WATTS:.1f} mW, {counts['partitions']} partitions"
          + (f" at {1e3 * partition_watts:.2f} mW" if counts["partitions"] else ""))
    print(f"ir-loads: {arguments.level}: workload {1e3 * workload:.2f} mW, load {1e3 * workload * scale:.2f} mW "
          f"at {PEAK_FACTOR} x peak (peak-to-workload ratio {ratio:.3f}), {arguments.out}")


if __name__ == "__main__":
    main()
