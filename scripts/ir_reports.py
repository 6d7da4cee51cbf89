#!/usr/bin/env python3
# ============================================================================
# ir_reports.py  Drop reports of both levels and their sum
# ============================================================================
"""usage: ir_reports.py --dir DIR [--limit PERCENT]

DIR holds, for each level, its load file (LEVEL_power.tsv), the log of
flow/ir/drop.tcl (LEVEL.ir.log), the solver's instance voltages
(LEVEL_RAIL.voltage.csv) and the maps. Writes LEVEL_RAIL.txt and
summary.txt, and fails on a missing or unparsed input, a solve without its
worst-case line, a solver error, a load that the solver did not draw, a
missing map, or a sum of both levels' worst drops above the limit.
"""

import argparse
import csv
import math
import re
import sys
from pathlib import Path

SUPPLY = 0.63
LIMIT_PERCENT = 3.0
LEVELS = ["are_port", "are_top"]
RAILS = ["VDD", "VSS"]
WORST_COUNT = 5
WORST_SPACING = 10.0
SOLVER_FAULTS = re.compile(r"\[ERROR|G matrix is singular|LU factorization|\b-?(nan|inf)\b", re.IGNORECASE)
NUMBER = r"([-+0-9.eE]+)"


class ReportError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_load(path):
    header = {}
    try:
        with open(path) as handle:
            for line in handle:
                if not line.startswith("#"):
                    break
                words = line[1:].split(None, 1)
                if len(words) == 2:
                    header[words[0]] = words[1].strip()
    except OSError as error:
        raise ReportError(f"{path} cannot be read ({error})")
    try:
        return {
            "power": header["power"],
            "workload_mw": float(header["workload_mw"]),
            "ratio": float(header["peak_ratio"]),
            "factor": float(header["peak_factor"]),
            "load_mw": float(header["load_mw"]),
        }
    except (KeyError, ValueError):
        raise ReportError(f"{path} lacks its power, workload_mw, peak_ratio, peak_factor or load_mw line")


def read_log(path):
    try:
        lines = Path(path).read_text(errors="replace").splitlines()
    except OSError as error:
        raise ReportError(f"{path} cannot be read ({error})")
    faults = [line for line in lines if SOLVER_FAULTS.search(line)]
    if faults:
        raise ReportError(f"{path}: solver fault: {faults[0].strip()}")
    solves = {}
    sources = {}
    warnings = [line.strip() for line in lines if "[WARNING PSM" in line]
    current = None
    for line in lines:
        found = re.match(r"SOURCES (\S+) (.*)", line)
        if found:
            sources[found.group(1)] = found.group(2)
        found = re.match(r"Net\s+:\s+(\S+)", line)
        if found:
            current = solves.setdefault(found.group(1), {})
            continue
        for key, pattern in (("power_w", rf"Total power\s*:\s*{NUMBER} W"),
                             ("worst_v", rf"Worstcase IR drop\s*:\s*{NUMBER} V"),
                             ("average_v", rf"Average IR drop\s*:\s*{NUMBER} V"),
                             ("percent", rf"Percentage drop\s*:\s*{NUMBER} %")):
            found = re.match(pattern, line)
            if found and current is not None:
                current[key] = float(found.group(1))
    for rail in RAILS:
        solve = solves.get(rail, {})
        if "worst_v" not in solve or "power_w" not in solve or "average_v" not in solve:
            raise ReportError(f"{path}: no worst-case line for {rail}")
        if rail not in sources:
            raise ReportError(f"{path}: no SOURCES line for {rail}")
    return solves, sources, warnings


def read_voltages(path, rail):
    rows = []
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise ReportError(f"{path} cannot be read ({error})")
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [name.strip() for name in header[:6]] != \
                ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise ReportError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (ValueError, IndexError):
                raise ReportError(f"{path}:{number}: unparsed line {row}")
            if not math.isfinite(volts):
                raise ReportError(f"{path}:{number}: voltage {row[5]}")
            drop = SUPPLY - volts if rail == "VDD" else volts
            rows.append((1e3 * drop, x, y, row[0]))
    if not rows:
        raise ReportError(f"{path} holds no instance voltage")
    return rows


# ----------------------------------------------------------------------------
# One level and rail
# ----------------------------------------------------------------------------

def worst_places(rows):
    chosen = []
    for row in sorted(rows, reverse=True):
        if all(math.hypot(row[1] - other[1], row[2] - other[2]) >= WORST_SPACING for other in chosen):
            chosen.append(row)
            if len(chosen) == WORST_COUNT:
                break
    return chosen


def level_rail(directory, level, rail, load, solves, sources):
    rows = read_voltages(directory / f"{level}_{rail}.voltage.csv", rail)
    errors = directory / f"{level}_{rail}.errors"
    if errors.exists() and errors.stat().st_size > 0:
        raise ReportError(f"{errors} lists unconnected supply shapes")
    solve = solves[rail]

    worst = max(rows)
    worst_mv = worst[0]
    if abs(worst_mv - 1e3 * solve["worst_v"]) > 0.006 * worst_mv + 0.01:
        raise ReportError(f"{level} {rail}: worst instance drop {worst_mv:.3f} mV against the solver's "
                          f"{1e3 * solve['worst_v']:.3g} mV")
    if abs(1e3 * solve["power_w"] - load["load_mw"]) > 0.006 * load["load_mw"]:
        raise ReportError(f"{level} {rail}: the solver drew {1e3 * solve['power_w']:.3g} mW of the "
                          f"{load['load_mw']:.2f} mW load")
    average_mv = sum(row[0] for row in rows) / len(rows)
    result = {
        "worst_mv": worst_mv,
        "worst_percent": 100.0 * worst_mv / (1e3 * SUPPLY),
        "where": worst,
        "average_mv": average_mv,
        "solver_average_mv": 1e3 * solve["average_v"],
        "instances": len(rows),
        "places": worst_places(rows),
    }

    lines = [f"{level} {rail}: static drop at {load['factor']} times peak power", ""]
    lines.append(f"Load          {load['load_mw']:.2f} mW, the workload's {load['workload_mw']:.2f} mW times the "
                 f"peak-to-workload ratio {load['ratio']:.3f} times {load['factor']}")
    lines.append(f"Workload      {load['power']} (sign-off power table)")
    lines.append(f"Supply        {SUPPLY} V, fed at {sources[rail]}")
    lines.append(f"Worst drop    {worst_mv:.3f} mV, {result['worst_percent']:.3f}% of {SUPPLY} V, "
                 f"at ({worst[1]:.3f}, {worst[2]:.3f}) um, instance {worst[3]}")
    lines.append(f"Average drop  {average_mv:.3f} mV over {len(rows)} instances "
                 f"(solver's average {result['solver_average_mv']:.3f} mV)")
    lines.append("")
    lines.append(f"Worst locations, at least {WORST_SPACING:.0f} um apart:")
    lines.append("")
    lines.append(f"  {'Rank':<5}{'mV':>8}{'%':>8}{'x (um)':>11}{'y (um)':>11}  Instance")
    for rank, (drop, x, y, name) in enumerate(result["places"], 1):
        lines.append(f"  {rank:<5}{drop:>8.3f}{100.0 * drop / (1e3 * SUPPLY):>8.3f}{x:>11.3f}{y:>11.3f}  {name}")
    (directory / f"{level}_{rail}.txt").write_text("\n".join(lines) + "\n")
    return result


# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="percent, default %(default)s")
    arguments = parser.parse_args()
    directory = arguments.dir

    results = {}
    loads = {}
    notes = []
    try:
        for level in LEVELS:
            loads[level] = read_load(directory / f"{level}_power.tsv")
            solves, sources, warnings = read_log(directory / f"{level}.ir.log")
            notes.extend(f"{level}: {warning}" for warning in warnings)
            for rail in RAILS:
                results[level, rail] = level_rail(directory, level, rail, loads[level], solves, sources)
                picture = directory / f"{level}_drop_{rail}.png"
                if not picture.exists() or picture.stat().st_size == 0:
                    raise ReportError(f"map {picture} is missing or empty")
        ratios = {loads[level]["ratio"] for level in LEVELS}
        if len(ratios) != 1:
            raise ReportError(f"the levels were loaded at different ratios {sorted(ratios)}")
    except ReportError as error:
        print(f"ir-reports: {error}")
        sys.exit(1)

    ratio = ratios.pop()
    factor = loads["are_top"]["factor"]
    limit_mv = 1e3 * SUPPLY * arguments.limit / 100.0
    lines = [f"Static IR drop of both levels at {factor} times peak power, peak-to-workload ratio {ratio:.3f}", ""]
    lines.append(f"{'Level':<10}{'Rail':<6}{'Load mW':>9}{'Worst mV':>10}{'Worst %':>9}{'Avg mV':>8}"
                 f"{'x (um)':>10}{'y (um)':>10}  Instance")
    for level in LEVELS:
        for rail in RAILS:
            result = results[level, rail]
            drop, x, y, name = result["where"]
            lines.append(f"{level:<10}{rail:<6}{loads[level]['load_mw']:>9.2f}{result['worst_mv']:>10.3f}"
                         f"{result['worst_percent']:>9.3f}{result['average_mv']:>8.3f}{x:>10.3f}{y:>10.3f}  {name}")
    lines.append("")
    lines.append(f"The sum of both levels' worst drops, against {arguments.limit}% of {SUPPLY} V ({limit_mv:.1f} mV):")
    lines.append("")
    lines.append(f"{'Rail':<6}{'are_port %':>11}{'are_top %':>11}{'Sum %':>8}{'Sum mV':>9}{'Limit %':>9}  State")
    failed = False
    for rail in RAILS:
        partition = results["are_port", rail]
        top = results["are_top", rail]
        total = partition["worst_percent"] + top["worst_percent"]
        over = total > arguments.limit
        failed = failed or over
        lines.append(f"{rail:<6}{partition['worst_percent']:>11.3f}{top['worst_percent']:>11.3f}{total:>8.3f}"
                     f"{partition['worst_mv'] + top['worst_mv']:>9.3f}{arguments.limit:>9.1f}  "
                     f"{'over' if over else 'within'}")
    lines.append("")
    lines.append("Maps: " + ", ".join(f"{level}_drop_{rail}.png" for level in LEVELS for rail in RAILS))
    if notes:
        lines.append("")
        lines.append("Solver warnings:")
        lines.extend(f"  {note}" for note in notes)
    lines.append("")
    lines.append("IR-REPORTS FAIL" if failed else "IR-REPORTS PASS")
    text = "\n".join(lines) + "\n"
    (directory / "summary.txt").write_text(text)
    print(text, end="")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
