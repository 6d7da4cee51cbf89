#!/usr/bin/env python3
"""Add the derates that write_timing_model leaves out to a partition view.

usage: view_derate.py VIEW.lib DELTAS.txt OUT.lib

DELTAS.txt is flow/are_port/view_derate.tcl's output: one line an input
port, with its hold slack derated and underated and its setup slack
derated and underated (ps). For each input pin of the view, each value of
its hold_rising and setup_rising constraints grows by the underated slack
less the derated one, which is what the derates take from the paths inside
the partition. An input whose slack is unconstrained (INF) on either side
keeps its constraint, and is counted.

The script stops with an error on anything it cannot read: a line of the
deltas that is not five fields, a pin of the view with a constraint that
the deltas do not name, a constraint without values, or a delta below
zero (the derates only ever take slack away).
"""

import re
import sys


def fail(message):
    sys.stderr.write("view_derate: %s\n" % message)
    sys.exit(1)


def read_deltas(path):
    deltas = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            # Tcl list: a name with brackets comes in braces
            match = re.match(r"^(\{[^}]*\}|\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$", line)
            if not match:
                fail("%s:%d: cannot read '%s'" % (path, number, line))
            name = match.group(1).strip("{}")
            values = match.group(2, 3, 4, 5)
            entry = {}
            for kind, (derated, underated) in (("hold", values[0:2]), ("setup", values[2:4])):
                if "INF" in (derated, underated):
                    entry[kind] = None
                    continue
                try:
                    delta = float(underated) - float(derated)
                except ValueError:
                    fail("%s:%d: cannot read '%s'" % (path, number, line))
                if delta < -1e-6:
                    fail("%s:%d: %s %s slack is higher with the derates (%.3f ps)"
                         % (path, number, name, kind, -delta))
                entry[kind] = max(delta, 0.0)
            deltas[name] = entry
    if not deltas:
        fail("%s holds no input" % path)
    return deltas


def add_to_values(block, delta):
    """Add delta to every number inside each values(...) of block."""
    count = [0]

    def shift(match):
        count[0] += 1
        numbers = re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?",
                         lambda m: "%.5f" % (float(m.group(0)) + delta), match.group(1))
        return "values(%s)" % numbers

    result = re.sub(r"values\(([^)]*)\)", shift, block)
    if count[0] == 0:
        fail("a constraint without values: %s" % block.strip()[:80])
    return result


def main():
    if len(sys.argv) != 4:
        fail(__doc__.strip().splitlines()[2])
    lib_path, delta_path, out_path = sys.argv[1:]
    deltas = read_deltas(delta_path)
    with open(lib_path) as handle:
        text = handle.read()

    pin_re = re.compile(r'pin\("([^"]+)"\)\s*\{')
    timing_re = re.compile(r"timing\(\)\s*\{")
    out = []
    position = 0
    changed = {"hold": 0, "setup": 0}
    unconstrained = {"hold": 0, "setup": 0}
    for pin in pin_re.finditer(text):
        name = pin.group(1)
        # the pin's block ends where its braces close
        depth = 0
        end = None
        for index in range(pin.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    end = index + 1
                    break
        if end is None:
            fail("pin %s has no end" % name)
        block = text[pin.start():end]
        kinds = re.findall(r"timing_type\s*:\s*(hold|setup)_rising", block)
        if not kinds:
            continue
        if name not in deltas:
            fail("pin %s has constraints, and the deltas do not name it" % name)
        pieces = []
        last = 0
        for timing in timing_re.finditer(block):
            depth = 0
            stop = None
            for index in range(timing.end() - 1, len(block)):
                if block[index] == "{":
                    depth += 1
                elif block[index] == "}":
                    depth -= 1
                    if depth == 0:
                        stop = index + 1
                        break
            if stop is None:
                fail("a timing group of pin %s has no end" % name)
            group = block[timing.start():stop]
            kind = re.search(r"timing_type\s*:\s*(hold|setup)_rising", group)
            pieces.append(block[last:timing.start()])
            if kind:
                delta = deltas[name][kind.group(1)]
                if delta is None:
                    unconstrained[kind.group(1)] += 1
                else:
                    group = add_to_values(group, delta)
                    changed[kind.group(1)] += 1
            pieces.append(group)
            last = stop
        pieces.append(block[last:])
        out.append(text[position:pin.start()])
        out.append("".join(pieces))
        position = end
    out.append(text[position:])
    if changed["hold"] == 0 and changed["setup"] == 0:
        fail("no constraint of %s was changed" % lib_path)
    with open(out_path, "w") as handle:
        handle.write("".join(out))
    print("view_derate: %d hold and %d setup constraints raised; %d and %d left, unconstrained"
          % (changed["hold"], changed["setup"], unconstrained["hold"], unconstrained["setup"]))


if __name__ == "__main__":
    main()
