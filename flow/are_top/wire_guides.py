#!/usr/bin/env python3
"""Route guides that follow a DEF's routed wires.

Usage: wire_guides.py DEF GUIDES

Every net of the DEF's NETS section that has routed wires gets, on each
layer that its wires use, the global routing cells that its wires and vias
cross, in the guide format that read_guides takes. The cells are the DEF's
GCELLGRID. A net without wires gets nothing. The script stops on any
routing element that it does not read, so that no wire is left out
unseen; it prints the count of nets and boxes that it wrote.

The third repair round of the top (eco3.tcl) used it for run 20's route,
so that an incremental global route started from where the wires were,
and every net that it routed again had guides. Neither is on make's path
since run 21, whose route starts from no wires.
"""

import os
import re
import sys


class DefError(Exception):
    pass


def read_grid(text):
    grid = {}
    for axis, origin, count, step in re.findall(
            r"^GCELLGRID\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s*;", text, re.M):
        if axis in grid:
            raise DefError(f"more than one GCELLGRID {axis} pattern; only a uniform grid is read")
        grid[axis] = (int(origin), int(count), int(step))
    if set(grid) != {"X", "Y"}:
        raise DefError("no GCELLGRID X and Y in the DEF")
    area = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not area:
        raise DefError("no DIEAREA in the DEF")
    return grid, tuple(int(v) for v in area.groups())


def read_via_layers(text):
    """Via name -> (lower routing layer, upper routing layer)."""
    layers = {}
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            name = re.match(r"\s*-\s+(\S+)", entry)
            if not name:
                if entry.strip():
                    raise DefError(f"cannot read the via '{entry.strip()[:60]}'")
                continue
            found = re.search(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", entry)
            if found:
                layers[name.group(1)] = (found.group(1), found.group(2))
                continue
            metals = sorted(set(re.findall(r"\+\s*RECT\s+(M\d+)", entry)), key=lambda m: int(m[1:]))
            if len(metals) != 2:
                raise DefError(f"via {name.group(1)} has metal layers {metals}")
            layers[name.group(1)] = tuple(metals)
    return layers


def tech_via_layers(name):
    """The kit's own vias are named VIAab, between Ma and Mb."""
    found = re.match(r"^VIA(\d)(\d)", name)
    if not found:
        return None
    return f"M{found.group(1)}", f"M{found.group(2)}"


class Guides:
    def __init__(self, grid, die):
        self.grid = grid
        self.die = die

    def cell(self, axis, value):
        origin, count, step = self.grid[axis]
        index = (value - origin) // step
        return max(0, min(count - 1, index))

    def edges(self, axis, first, last):
        origin, count, step = self.grid[axis]
        low = origin + first * step
        high = origin + (last + 1) * step
        if last == count - 1:
            high = self.die[2] if axis == "X" else self.die[3]
        return low, high

    def box(self, layer, x0, y0, x1, y1):
        cx0, cx1 = sorted((self.cell("X", x0), self.cell("X", x1)))
        cy0, cy1 = sorted((self.cell("Y", y0), self.cell("Y", y1)))
        return (layer, cx0, cy0, cx1, cy1)

    @staticmethod
    def prune(boxes):
        """Boxes that another box of the same layer holds are left out."""
        kept = []
        for box in sorted(boxes, key=lambda b: (b[3] - b[1]) + (b[4] - b[2]), reverse=True):
            layer, cx0, cy0, cx1, cy1 = box
            if not any(k[0] == layer and k[1] <= cx0 and k[2] <= cy0 and k[3] >= cx1 and k[4] >= cy1
                       for k in kept):
                kept.append(box)
        return kept

    def text(self, boxes):
        lines = []
        for layer, cx0, cy0, cx1, cy1 in sorted(boxes, key=lambda b: (int(b[0][1:]), b[1:])):
            xl, xh = self.edges("X", cx0, cx1)
            yl, yh = self.edges("Y", cy0, cy1)
            lines.append(f"{xl} {yl} {xh} {yh} {layer}")
        return "\n".join(lines)


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def net_boxes(name, routing, via_layers, guides):
    """Boxes of one net's ROUTED/FIXED/COVER text, split at NEW."""
    boxes = set()
    for path in re.split(r"\bNEW\b", routing):
        tokens = path.split()
        if not tokens:
            raise DefError(f"net {name}: an empty path")
        layer = tokens[0]
        if not re.fullmatch(r"M\d+", layer):
            raise DefError(f"net {name}: path on '{layer}'")
        rest = " ".join(tokens[1:])
        # taper, style, width and mask words carry no geometry for guides
        rest = re.sub(r"^\s*(\d+\s+)?", "", rest)
        rest = re.sub(r"\bTAPER(RULE\s+\S+)?\b|\bSTYLE\s+\d+\b|\bMASK\s+\d+\b", " ", rest)
        last = None
        position = 0
        while position < len(rest):
            if rest[position].isspace():
                position += 1
                continue
            point = POINT.match(rest, position)
            if point:
                x = point.group(1)
                y = point.group(2)
                if last is None and "*" in (x, y):
                    raise DefError(f"net {name}: a path starts with '*'")
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if last is not None:
                    boxes.add(guides.box(layer, last[0], last[1], x, y))
                else:
                    boxes.add(guides.box(layer, x, y, x, y))
                last = (x, y)
                position = point.end()
                continue
            rect = re.compile(r"RECT\s*\(\s*-?\d+\s+-?\d+\s+-?\d+\s+-?\d+\s*\)").match(rest, position)
            if rect:
                if last is None:
                    raise DefError(f"net {name}: RECT before a point")
                boxes.add(guides.box(layer, last[0], last[1], last[0], last[1]))
                position = rect.end()
                continue
            virtual = re.compile(r"VIRTUAL\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)").match(rest, position)
            if virtual:
                # a virtual connection carries no wire; the path goes on from there
                x, y = virtual.group(1), virtual.group(2)
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                last = (x, y)
                position = virtual.end()
                continue
            word = re.compile(r"(\S+)(\s+(N|S|E|W|FN|FS|FE|FW))?(?=\s|$)").match(rest, position)
            via = word.group(1) if word else None
            pair = via_layers.get(via) or (tech_via_layers(via) if via else None)
            if not pair:
                raise DefError(f"net {name}: cannot read '{rest[position:position + 40]}'")
            if last is None:
                raise DefError(f"net {name}: via {via} before a point")
            if layer not in pair:
                raise DefError(f"net {name}: via {via} ({pair[0]}-{pair[1]}) on {layer}")
            for via_layer in pair:
                boxes.add(guides.box(via_layer, last[0], last[1], last[0], last[1]))
            layer = pair[1] if layer == pair[0] else pair[0]
            position = word.end()
    return boxes


def main(argv):
    if len(argv) != 3:
        print(__doc__, file=sys.stderr)
        return 2
    with open(argv[1]) as handle:
        text = handle.read()
    grid, die = read_grid(text)
    via_layers = read_via_layers(text)
    guides = Guides(grid, die)
    section = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise DefError("no NETS section in the DEF")
    declared = int(section.group(1))
    statements = [s for s in re.split(r";\s*\n", section.group(2)) if s.strip()]
    if len(statements) != declared:
        raise DefError(f"NETS declares {declared} nets and holds {len(statements)} statements")
    nets = 0
    count = 0
    with open(argv[2] + ".new", "w") as out:
        for statement in statements:
            head = re.match(r"\s*-\s+(\S+)", statement)
            if not head:
                raise DefError(f"cannot read the net statement '{statement.strip()[:60]}'")
            name = head.group(1)
            parts = re.split(r"(?:^|\s)\+\s+", statement)
            routing = [p for p in parts[1:] if re.match(r"(ROUTED|FIXED|COVER|NOSHIELD)\b", p)]
            if not routing:
                continue
            boxes = set()
            for part in routing:
                body = re.sub(r"^(ROUTED|FIXED|COVER|NOSHIELD)\s+", "", part)
                boxes |= net_boxes(name, body.strip().rstrip(";"), via_layers, guides)
            boxes = guides.prune(boxes)
            out.write(f"{name}\n(\n{guides.text(boxes)}\n)\n")
            nets += 1
            count += len(boxes)
    os.replace(argv[2] + ".new", argv[2])
    print(f"wire_guides: {nets} nets with wires, {count} boxes")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except DefError as error:
        print(f"wire_guides: {error}", file=sys.stderr)
        sys.exit(1)
