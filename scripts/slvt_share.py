#!/usr/bin/env python3
# ============================================================================
# slvt_share.py  SLVT share of the standard-cell instances
# ============================================================================
"""usage: slvt_share.py [--top MODULE] [--limit PERCENT] NETLIST.v ...

Taps, fill and decap cells are physical only and are not counted, nor are
macros and blocks whose netlist is not given.
"""

import argparse
import re
import sys
from collections import Counter

LIMIT_PERCENT = 32.0

STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
    "assign", "parameter", "localparam", "defparam", "genvar", "integer",
}
TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9][0-9_]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<space>\s+)
  | (?P<symbol>[()\[\]{};,.#:=+\-*/<>!~&|^?@])
""", re.X)


class ParseError(Exception):
    pass


def tokens(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"^\s*`[^\n]*", "", text, flags=re.M)
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ParseError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group(0)
        if kind != "space":
            yield kind, value, line
        line += value.count("\n")
        position = match.end()


def statements(path):
    """Module names with their statements, each a list of (kind, value, line)."""
    modules = {}
    current = None
    statement = []
    depth = 0
    for kind, value, line in tokens(path):
        if current is None:
            if value == "module":
                statement = [(kind, value, line)]
                current = ""
                continue
            raise ParseError(f"{path}:{line}: {value!r} outside a module")
        if value == "endmodule" and depth == 0:
            if statement:
                raise ParseError(f"{path}:{statement[0][2]}: statement without ';' before endmodule")
            current = None
            continue
        statement.append((kind, value, line))
        if value in "([{" and kind == "symbol":
            depth += 1
        elif value in ")]}" and kind == "symbol":
            depth -= 1
        elif value == ";" and depth == 0:
            if current == "":
                if len(statement) < 2 or statement[1][0] not in ("name", "escaped"):
                    raise ParseError(f"{path}:{line}: module header without a name")
                current = statement[1][1].lstrip("\\")
                if current in modules:
                    raise ParseError(f"{path}:{line}: module {current} defined twice")
                modules[current] = []
            else:
                modules[current].append(statement)
            statement = []
    if current is not None:
        raise ParseError(f"{path}: file ends inside module {current or '(header)'}")
    return modules


def instances(path, module, body):
    """The cell type of every instance in a module's statements."""
    found = []
    for statement in body:
        kind, value, line = statement[0]
        if value in DECLARATIONS:
            continue
        if kind not in ("name", "escaped"):
            raise ParseError(f"{path}:{line}: unparsed statement in {module} starting {value!r}")
        cell = value.lstrip("\\")
        index = 1
        if index < len(statement) and statement[index][1] == "#":
            index = skip_group(path, statement, index + 1)
        while True:
            if index >= len(statement) or statement[index][0] not in ("name", "escaped"):
                raise ParseError(f"{path}:{line}: unparsed statement in {module} starting {value!r}")
            index += 1
            if statement[index][1] == "[":
                index = skip_group(path, statement, index)
            if statement[index][1] != "(":
                raise ParseError(f"{path}:{line}: instance of {cell} in {module} without connections")
            index = skip_group(path, statement, index)
            found.append(cell)
            if statement[index][1] == ";":
                break
            if statement[index][1] != ",":
                raise ParseError(f"{path}:{line}: unparsed text after an instance of {cell} in {module}")
            index += 1
    return found


def skip_group(path, statement, index):
    """Index after the bracketed group that opens at index."""
    pairs = {"(": ")", "[": "]", "{": "}"}
    opening = statement[index][1]
    if opening not in pairs:
        raise ParseError(f"{path}:{statement[index][2]}: expected a bracket, found {opening!r}")
    depth = 0
    while index < len(statement):
        value = statement[index][1]
        if value in pairs:
            depth += 1
        elif value in pairs.values():
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ParseError(f"{path}:{statement[0][2]}: unbalanced brackets")


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard-cell instances")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="percent, default %(default)s")
    arguments = parser.parse_args()

    # Parse every file
    cells = {}
    try:
        for path in arguments.netlists:
            for module, body in statements(path).items():
                if module in cells:
                    raise ParseError(f"{path}: module {module} is also defined in an earlier file")
                cells[module] = Counter(instances(path, module, body))
    except (OSError, ParseError) as error:
        sys.exit(f"slvt: FAIL: {error}")
    if not cells:
        sys.exit("slvt: FAIL: no module in the netlists given")

    # Top module
    used = {cell for counts in cells.values() for cell in counts}
    if arguments.top:
        top = arguments.top
        if top not in cells:
            sys.exit(f"slvt: FAIL: module {top} is not in the netlists given")
    else:
        tops = sorted(set(cells) - used)
        if len(tops) != 1:
            sys.exit(f"slvt: FAIL: {len(tops)} top modules ({', '.join(tops)}), name one with --top")
        top = tops[0]

    # Flat counts
    flat = {}

    def expand(module, trail):
        if module in flat:
            return flat[module]
        if module in trail:
            sys.exit(f"slvt: FAIL: module {module} instantiates itself")
        total = Counter()
        for cell, count in cells[module].items():
            if cell in cells:
                for key, value in expand(cell, trail + [module]).items():
                    total[key] += value * count
            else:
                total[cell] += count
        flat[module] = total
        return total

    counts = expand(top, [])

    standard = Counter()
    physical = Counter()
    other = Counter()
    for cell, count in counts.items():
        if PHYSICAL.match(cell):
            physical[cell] += count
        elif STANDARD.search(cell):
            standard[STANDARD.search(cell).group(1)] += count
        else:
            other[cell] += count

    # Report
    for module in sorted(flat):
        if module == top:
            continue
        own = Counter()
        for cell, count in cells[module].items():
            match = STANDARD.search(cell)
            if match and not PHYSICAL.match(cell):
                own[match.group(1)] += count
        share = 100.0 * own["SL"] / max(1, sum(own.values()))
        print(f"slvt: {module:<12} {sum(own.values()):>9} standard cells  {own['SL']:>8} SLVT  {share:6.2f}%")

    for cell, count in sorted(other.items()):
        print(f"slvt: excluded {count:>7} {cell} (macro or block without a netlist)")
    if physical:
        print(f"slvt: excluded {sum(physical.values()):>7} tap, fill and decap cells")
    else:
        print("slvt: excluded       0 tap, fill and decap cells (none in the netlist)")

    total = sum(standard.values())
    if total == 0:
        sys.exit(f"slvt: FAIL: no standard-cell instance under {top}")
    share = 100.0 * standard["SL"] / total
    flavours = "  ".join(f"{name}VT {standard[name]}" for name in ("L", "R", "SL") if standard[name])
    scope = "flat" if len(flat) > 1 else "own"
    print(f"slvt: {top} {scope}: {total} standard cells ({flavours})")
    print(f"slvt: SLVT share {share:.2f}% of instances, limit {arguments.limit:.0f}%")
    if share > arguments.limit:
        print("SLVT FAIL")
        sys.exit(1)
    print("SLVT PASS")


if __name__ == "__main__":
    main()
