#!/usr/bin/env python3
# ============================================================================
# band_wires.py  Routed wires that pass the keep-out, by band and layer
# ============================================================================
"""usage: band_wires.py [--step UM] DEF

Reads the top's final DEF. The keep-out is the M4 routing blockage; the
spine is the rows' extent, and the bands are the spine above and below the
keep-out. Cut lines step through the keep-out's x range (2 um apart by
default). On each cut line and in each band, the tracks of a layer that
carry a routed signal wire across the line are counted; the worst cut line
and the median cut line are reported against the layer's tracks in the
band (the DEF's TRACKS statement of the layer, in the band's height). Supply straps are not
counted: their share is the grid's own report.

The global route's band figures (flow/are_top/global_route.tcl) count
guides, which span whole routing cells; this counts routed tracks.

Exit 1 on a DEF without units, rows, the M4 blockage, tracks of M4 or M6,
a NETS section, or with a routing statement it cannot read, or with no
wire in a band.
"""

import argparse
import re
import sys

LAYERS = ("M4", "M6")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


class BandError(Exception):
    pass


def read_def(path):
    units = None
    rows = []
    keepout = None
    tracks = {}
    segments = {layer: [] for layer in LAYERS}
    nets_seen = False
    section = None
    statement = []
    try:
        handle = open(path)
    except OSError as error:
        raise BandError(f"{path} cannot be read ({error})")
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("ROW "):
                    fields = text.split()
                    rows.append((int(fields[4]), fields))
                elif text.startswith("TRACKS Y"):
                    fields = text.split()
                    # TRACKS Y start DO count STEP step LAYER name ... ;
                    for layer in fields[fields.index("LAYER") + 1:-1]:
                        if layer in LAYERS:
                            tracks[layer] = (int(fields[2]), int(fields[4]), int(fields[6]))
                elif text.startswith("BLOCKAGES"):
                    section = "BLOCKAGES"
                elif text.startswith("NETS "):
                    section = "NETS"
                    nets_seen = True
                continue
            if text.startswith("END " + section):
                if section == "NETS" and statement:
                    read_net(" ".join(statement), segments, number)
                section = None
                statement = []
                continue
            if section == "BLOCKAGES":
                match = re.match(r"- LAYER M4\b.*RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if match:
                    keepout = tuple(int(value) for value in match.groups())
            else:
                if text.startswith("- ") and statement:
                    read_net(" ".join(statement), segments, number)
                    statement = []
                statement.append(text)
    if units is None:
        raise BandError(f"{path} has no UNITS statement")
    if not rows:
        raise BandError(f"{path} has no ROW statement")
    if keepout is None:
        raise BandError(f"{path} has no M4 blockage (the keep-out)")
    missing = [layer for layer in LAYERS if layer not in tracks]
    if missing:
        raise BandError(f"{path} has no TRACKS Y statement for {', '.join(missing)}")
    if not nets_seen:
        raise BandError(f"{path} has no NETS section")
    return units, rows, keepout, tracks, segments


def read_net(text, segments, number):
    """Horizontal wire segments of one net on the counted layers."""
    for part in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\+ NOSHIELD|\bNEW\b", text)[1:]:
        part = part.strip()
        layer = part.split()[0] if part else ""
        if not re.fullmatch(r"M\d|Pad|V\d", layer):
            raise BandError(f"line {number}: unread routing statement {part[:60]!r}")
        if layer not in LAYERS:
            continue
        # A RECT patch or a VIRTUAL jump carries no track; the points are
        # read up to them.
        body = re.split(r"\bRECT\b|\bVIRTUAL\b", part)[0]
        points = []
        for x, y in POINT.findall(body):
            previous = points[-1] if points else None
            if x == "*" or y == "*":
                if previous is None:
                    raise BandError(f"line {number}: a point of {layer} starts with '*'")
            try:
                px = previous[0] if x == "*" else int(x)
                py = previous[1] if y == "*" else int(y)
            except ValueError:
                raise BandError(f"line {number}: unread point ({x} {y})")
            points.append((px, py))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if y0 == y1 and x0 != x1:
                segments[layer].append((min(x0, x1), max(x0, x1), y0))


def measure(units, rows, keepout, tracks, segments, step_um):
    kx0, ky0, kx1, ky1 = keepout
    # Rows fill the channels too; the spine is the unbroken run of rows
    # beside the keep-out, among the rows that reach into its x range.
    origins = set()
    for y, fields in rows:
        x, count, step = int(fields[3]), int(fields[7]), int(fields[11])
        if x < kx1 and x + count * step > kx0:
            origins.add(y)
    ordered = sorted(origins)
    heights = [high - low for low, high in zip(ordered, ordered[1:]) if high > low]
    if not heights:
        raise BandError("fewer than two rows reach the keep-out's x range: the row height is unknown")
    height = min(heights)
    below = [y for y in ordered if y + height <= ky0]
    above = [y for y in ordered if y >= ky1]
    if not below or not above:
        raise BandError("no row lies beside the keep-out on one side")
    row_low = max(below)
    while row_low - height in origins:
        row_low -= height
    row_high = min(above)
    while row_high + height in origins:
        row_high += height
    row_high += height
    bands = {"south": (row_low, ky0), "north": (ky1, row_high)}
    step = int(round(step_um * units))
    cuts = list(range(kx0 + step // 2, kx1, step))
    results = []
    for band, (y0, y1) in bands.items():
        for layer in LAYERS:
            start, count, pitch = tracks[layer]
            band_tracks = sum(1 for index in range(count) if y0 < start + index * pitch < y1)
            near = [(low, high, y) for low, high, y in segments[layer]
                    if y0 < y < y1 and low < kx1 and high > kx0]
            counts = [(len({y for low, high, y in near if low < x < high}), x) for x in cuts]
            worst, worst_x = max(counts)
            if worst == 0:
                raise BandError(f"no {layer} wire crosses the keep-out's x range in the {band} band")
            median = sorted(count for count, _ in counts)[len(counts) // 2]
            results.append((band, (y1 - y0) / units, layer, worst, band_tracks, worst_x / units, median))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--step", type=float, default=2.0, help="cut line step in um")
    parser.add_argument("def_file")
    args = parser.parse_args()
    try:
        results = measure(*read_def(args.def_file), args.step)
    except BandError as error:
        print(f"band_wires: FAIL: {error}")
        return 1
    for band, height, layer, worst, band_tracks, x, median in results:
        print(f"BAND {band} {height:.1f} um, {layer}: {worst} routed tracks of {band_tracks} "
              f"({100.0 * worst / band_tracks:.1f}%) at the worst cut line (x = {x:.1f} um), "
              f"{median} ({100.0 * median / band_tracks:.1f}%) at the median one")
    return 0


if __name__ == "__main__":
    sys.exit(main())
