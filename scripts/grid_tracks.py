#!/usr/bin/env python3
# ============================================================================
# grid_tracks.py  Routing track share taken by the supply straps
# ============================================================================
"""usage: grid_tracks.py --partition GRID DEF --top GRID DEF --out FILE

GRID is a level's table from flow/ir/straps.tcl and DEF that level's final
DEF. A track is taken where a wire of minimum width on it would break the
minimum spacing to supply metal (straps, rails and their patches, vias
aside). The share is the taken length of the tracks over their length in
the region, so straps across the tracks count by their width.
"""

import argparse
import heapq
import re
import sys
from pathlib import Path

LAYERS = [f"M{level}" for level in range(1, 10)]

# Limits and as-built figures of the specification, section Layers and
# straps, in percent, by level, region and layer.
LIMITS = {
    ("are_port", "whole"): {"M5": 15.0, "M6": 15.0},
    ("are_port", "macros"): {"M5": 15.0, "M6": 15.0},
    ("are_port", "logic"): {"M5": 15.0, "M6": 15.0},
    ("are_top", "spine"): {"M5": 10.0, "M6": 10.0, "M7": 20.0},
    ("are_top", "bands"): {"M5": 10.0, "M6": 10.0, "M7": 20.0},
    ("are_top", "partitions"): {"M7": 20.0},
}
AS_BUILT = {
    ("are_port", "whole"): {"M5": "9.8", "M6": "11.5"},
    ("are_port", "macros"): {"M5": "13.7-13.8", "M6": "12.6"},
}
REGION_NAMES = {
    "whole": "whole core",
    "macros": "over the macros",
    "logic": "logic area",
    "partitions": "over the partitions",
    "channels": "channels",
    "spine": "spine",
    "bands": "keep-out bands",
}
SIGNAL_TOP = {"are_port": "M6", "are_top": "M7"}


class TrackError(Exception):
    pass


# ----------------------------------------------------------------------------
# Grid table
# ----------------------------------------------------------------------------

def read_grid(path):
    grid = {"layers": {}, "tracks": {}, "straps": {}, "macros": [], "partitions": [], "keepouts": []}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise TrackError(f"{path} cannot be read ({error})")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind in ("die", "core"):
                grid[kind] = tuple(float(value) for value in fields[1:5])
            elif kind == "layer":
                grid["layers"][fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
            elif kind == "tracks":
                origin, count, step = float(fields[2]), int(fields[3]), float(fields[4])
                grid["tracks"].setdefault(fields[1], []).extend(origin + index * step for index in range(count))
            elif kind == "strap":
                grid["straps"].setdefault(fields[1], []).append(tuple(float(value) for value in fields[3:7]))
            elif kind in ("macro", "partition"):
                box = [float(value) for value in fields[2:6]]
                left, bottom, right, top = (float(value) for value in fields[6:10])
                grid[kind + "s"].append((fields[1], (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)))
            elif kind == "keepout":
                grid["keepouts"].append(tuple(float(value) for value in fields[1:5]))
            elif kind == "rows":
                grid["rows"] = (float(fields[1]), float(fields[2]))
            else:
                raise ValueError(kind)
        except (ValueError, IndexError):
            raise TrackError(f"{path}:{number}: unparsed line {line!r}")
    for key in ("die", "core", "rows"):
        if key not in grid:
            raise TrackError(f"{path} has no {key} line")
    missing = [layer for layer in LAYERS if layer not in grid["layers"] or not grid["tracks"].get(layer)]
    if missing:
        raise TrackError(f"{path} has no tracks on {', '.join(missing)}")
    return grid


def regions(level, grid):
    """Named regions as (included boxes, excluded boxes)."""
    core = grid["core"]
    if level == "are_port":
        macros = [box for _, box in grid["macros"]]
        if not macros:
            raise TrackError("the partition has no macro")
        return {
            "whole": ([core], []),
            "macros": (macros, []),
            "logic": ([core], macros),
        }
    partitions = [box for _, box in grid["partitions"]]
    if len(partitions) != 6 or len(grid["keepouts"]) != 1:
        raise TrackError(f"the top has {len(partitions)} partitions and {len(grid['keepouts'])} keep-outs, "
                         "6 and 1 expected")
    keepout = grid["keepouts"][0]
    rows_low, rows_high = grid["rows"]
    spine = (core[0], rows_low, core[2], rows_high)
    return {
        "partitions": (partitions, []),
        "channels": ([core], partitions + [spine]),
        "spine": ([spine], [keepout]),
        "bands": ([(keepout[0], rows_low, keepout[2], keepout[1]), (keepout[0], keepout[3], keepout[2], rows_high)], []),
    }


# ----------------------------------------------------------------------------
# Track share
# ----------------------------------------------------------------------------

def merged(intervals):
    result = []
    for low, high in sorted(intervals):
        if high <= low:
            continue
        if result and low <= result[-1][1]:
            result[-1][1] = max(result[-1][1], high)
        else:
            result.append([low, high])
    return result


def subtract(intervals, holes):
    result = []
    for low, high in intervals:
        pieces = [[low, high]]
        for hole_low, hole_high in holes:
            next_pieces = []
            for piece_low, piece_high in pieces:
                if hole_high <= piece_low or hole_low >= piece_high:
                    next_pieces.append([piece_low, piece_high])
                    continue
                if hole_low > piece_low:
                    next_pieces.append([piece_low, hole_low])
                if hole_high < piece_high:
                    next_pieces.append([hole_high, piece_high])
            pieces = next_pieces
        result.extend(pieces)
    return result


def overlap(first, second):
    total = 0.0
    index = 0
    for low, high in first:
        while index < len(second) and second[index][1] <= low:
            index += 1
        probe = index
        while probe < len(second) and second[probe][0] < high:
            total += min(high, second[probe][1]) - max(low, second[probe][0])
            probe += 1
    return total


def across_along(box, vertical):
    x0, y0, x1, y1 = box
    return (x0, x1, y0, y1) if vertical else (y0, y1, x0, x1)


def share(tracks, straps, included, excluded, vertical, reach, spacing):
    """Taken and total track length (um) and the tracks that cross the region."""
    # Strap extents: across widened by the reach of a track's centre line,
    # along by the spacing.
    bars = sorted((low - reach, high + reach, along_low - spacing, along_high + spacing)
                  for low, high, along_low, along_high in (across_along(box, vertical) for box in straps))
    areas = sorted([(*across_along(box, vertical), 1) for box in included]
                   + [(*across_along(box, vertical), 0) for box in excluded])

    taken_sum = 0.0
    total_sum = 0.0
    crossing = 0
    active_bars, bar_ends, next_bar = {}, [], 0
    active_areas, area_ends, next_area = {}, [], 0
    version = 0
    cached_version = None
    cached = (0.0, 0.0)
    for track in sorted(tracks):
        while next_bar < len(bars) and bars[next_bar][0] < track:
            active_bars[next_bar] = bars[next_bar]
            heapq.heappush(bar_ends, (bars[next_bar][1], next_bar))
            next_bar += 1
            version += 1
        while bar_ends and bar_ends[0][0] <= track:
            active_bars.pop(heapq.heappop(bar_ends)[1], None)
            version += 1
        while next_area < len(areas) and areas[next_area][0] <= track:
            active_areas[next_area] = areas[next_area]
            heapq.heappush(area_ends, (areas[next_area][1], next_area))
            next_area += 1
            version += 1
        while area_ends and area_ends[0][0] < track:
            active_areas.pop(heapq.heappop(area_ends)[1], None)
            version += 1
        if version != cached_version:
            inside = merged([(area[2], area[3]) for area in active_areas.values() if area[4]])
            holes = merged([(area[2], area[3]) for area in active_areas.values() if not area[4]])
            inside = merged(subtract(inside, holes))
            blocked = merged([(bar[2], bar[3]) for bar in active_bars.values()])
            cached = (overlap(inside, blocked), sum(high - low for low, high in inside))
            cached_version = version
        taken_sum += cached[0]
        total_sum += cached[1]
        if cached[1] > 0:
            crossing += 1
    return taken_sum, total_sum, crossing


# ----------------------------------------------------------------------------
# Signal wires from the DEF
# ----------------------------------------------------------------------------

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def signal_lengths(path):
    """Routed length of the signal nets on each layer, in um."""
    lengths = {layer: 0.0 for layer in LAYERS}
    units = None
    section = None
    try:
        handle = open(path)
    except OSError as error:
        raise TrackError(f"{path} cannot be read ({error})")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "NETS":
                section = "nets"
            elif words[0] == "SPECIALNETS":
                section = "special"
            elif words[0] == "END" and len(words) > 1 and words[1] in ("NETS", "SPECIALNETS"):
                section = None
            if section != "nets":
                continue
            for keyword in ("ROUTED", "NEW", "FIXED", "COVER"):
                if keyword in words:
                    start = words.index(keyword)
                    break
            else:
                continue
            if start + 1 >= len(words):
                continue
            layer = words[start + 1]
            if layer not in lengths:
                continue
            if " RECT " in line or "VIRTUAL" in line:
                continue
            previous = None
            for x_text, y_text in POINT.findall(line):
                try:
                    x = previous[0] if x_text == "*" else float(x_text)
                    y = previous[1] if y_text == "*" else float(y_text)
                except (TypeError, ValueError):
                    raise TrackError(f"{path}:{number}: unparsed route {line.strip()!r}")
                if previous is not None:
                    lengths[layer] += abs(x - previous[0]) + abs(y - previous[1])
                previous = (x, y)
    if units is None:
        raise TrackError(f"{path} has no UNITS DISTANCE MICRONS line")
    if not any(lengths.values()):
        raise TrackError(f"{path} has no routed signal wire")
    return {layer: length / units for layer, length in lengths.items()}


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def level_rows(level, grid):
    rows = []
    for region, (included, excluded) in regions(level, grid).items():
        for layer in LAYERS:
            direction, width, spacing = grid["layers"][layer]
            vertical = direction == "VERTICAL"
            taken, total, crossing = share(grid["tracks"][layer], grid["straps"].get(layer, []),
                                           included, excluded, vertical, spacing + width / 2, spacing)
            if total <= 0:
                raise TrackError(f"{level}: no track of {layer} crosses region {region}")
            rows.append((level, region, layer, crossing, 100.0 * taken / total))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", nargs=2, required=True, metavar=("GRID", "DEF"))
    parser.add_argument("--top", nargs=2, required=True, metavar=("GRID", "DEF"))
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    levels = {"are_port": arguments.partition, "are_top": arguments.top}
    rows = []
    wires = {}
    try:
        for level, (grid_path, def_path) in levels.items():
            rows.extend(level_rows(level, read_grid(grid_path)))
            wires[level] = signal_lengths(def_path)
    except TrackError as error:
        print(f"grid-tracks: {error}")
        sys.exit(1)

    lines = []
    lines.append("Routing tracks taken by supply metal on the final databases")
    lines.append("")
    lines.append("A track is taken where a wire of minimum width on it would break the minimum spacing")
    lines.append("to supply metal (straps, rails and their patches, vias aside). Shares are taken track")
    lines.append("length over track length in the region. Limits and as-built figures are those of the")
    lines.append("specification, section Layers and straps (as built: floorplan check, commit 9c66c48).")
    lines.append("")
    lines.append(f"{'Level':<9} {'Region':<20} {'Layer':<5} {'Tracks':>7} {'Taken %':>8} {'Free %':>7} "
                 f"{'Limit %':>8} {'As built %':>10}  State")
    over = []
    for level, region, layer, crossing, taken in rows:
        limit = LIMITS.get((level, region), {}).get(layer)
        built = AS_BUILT.get((level, region), {}).get(layer, "")
        state = ""
        if limit is not None:
            state = "over" if taken > limit else "within"
            if taken > limit:
                over.append(f"{level} {REGION_NAMES[region]} {layer} {taken:.1f}% (limit {limit:.0f}%)")
        lines.append(f"{level:<9} {REGION_NAMES[region]:<20} {layer:<5} {crossing:>7} {taken:>8.1f} "
                     f"{100.0 - taken:>7.1f} {'' if limit is None else f'{limit:.0f}':>8} {built:>10}  {state}")
    lines.append("")

    lines.append("Signal wire length by layer (um), from the final DEF of each level")
    lines.append("")
    lines.append(f"{'Layer':<5} {'are_port':>12} {'are_top':>12}")
    for layer in LAYERS:
        lines.append(f"{layer:<5} {wires['are_port'][layer]:>12.1f} {wires['are_top'][layer]:>12.1f}")
    lines.append("")
    for level in levels:
        used = [layer for layer in LAYERS if wires[level][layer] > 0]
        highest = used[-1] if used else "none"
        allowed = SIGNAL_TOP[level]
        state = "within" if LAYERS.index(highest) <= LAYERS.index(allowed) else "above"
        lines.append(f"{level}: signal wires on {used[0]} to {highest}, {state} its routing limit {allowed}")
    if over:
        lines.append("")
        lines.append("Over the specification's limit:")
        lines.extend(f"  {item}" for item in over)

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")
    for line in lines:
        if ": signal wires on" in line:
            print(f"grid-tracks: {line}")
    for item in over:
        print(f"grid-tracks: over the limit: {item}")
    print(f"grid-tracks: {len(rows)} shares in {arguments.out}")


if __name__ == "__main__":
    main()
