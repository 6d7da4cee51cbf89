#!/usr/bin/env python3
# ============================================================================
# scan_setup.py  Chain table and DUT wrapper for the scan shift bench
# ============================================================================
"""usage: scan_setup.py --top MODULE --clock PORT --out DIR
                     --chains FILE:MODULE:BASE[,BASE...] [--chains ...] NETLIST.v ...

The chain file is the one that the flow's scan stitch writes: a line
'chain INDEX scan_in[INDEX] scan_out[INDEX] FLOPS' for each chain, then its
flops in shift order, one to a line with leading blanks. MODULE is the level
that the file describes, and each BASE places one copy of its chains at top
scan port INDEX + BASE.
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import slvt_share  # noqa: E402  the project's netlist reader

SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")
OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "GCLK", "CON", "SN"}


def fail(message):
    sys.exit(f"scan-setup: FAIL: {message}")


def read_chains(path):
    chains = {}
    current = None
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"chain file {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        header = re.match(r"^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)$", line)
        if header:
            index, port_in, port_out, count = (int(value) for value in header.groups())
            if not index == port_in == port_out:
                fail(f"{path}:{number}: chain {index} runs from scan_in[{port_in}] to scan_out[{port_out}]")
            if index in chains:
                fail(f"{path}:{number}: chain {index} is listed twice")
            current = index
            chains[index] = {"count": count, "flops": []}
        elif line.startswith(" ") and line.strip() and current is not None:
            chains[current]["flops"].append(line.strip())
        elif line.strip():
            fail(f"{path}:{number}: unparsed line {line!r}")
    if not chains:
        fail(f"chain file {path} lists no chain")
    for index, chain in chains.items():
        if chain["count"] != len(chain["flops"]) or chain["count"] == 0:
            fail(f"{path}: chain {index} states {chain['count']} flops and lists {len(chain['flops'])}")
    return chains


def port_declarations(path, body):
    ports = {}
    for statement in body:
        words = [value for _, value, _ in statement]
        if words[0] not in ("input", "output", "inout"):
            continue
        width = 1
        index = 1
        while words[index] in ("wire", "reg", "logic", "signed"):
            index += 1
        if words[index] == "[":
            close = words.index("]", index)
            bounds = "".join(words[index + 1:close]).split(":")
            if len(bounds) != 2 or not all(re.fullmatch(r"\d+", bound) for bound in bounds):
                fail(f"{path}: port range {''.join(words[index:close + 1])} is not numeric")
            width = abs(int(bounds[0]) - int(bounds[1])) + 1
            index = close + 1
        for name in words[index:-1]:
            if name != ",":
                ports[name.lstrip("\\")] = (words[0], width)
    return ports


def scan_out_drivers(body):
    """Drivers of each scan_out bit: assigns and cell outputs on that name.

    A two-state simulator resolves two drivers of one bit silently, so a
    chain end that also carries a tie cell must be found here.
    """
    drivers = Counter()
    for statement in body:
        words = [value for _, value, _ in statement]
        if words[0] == "assign" and words[1:3] == ["scan_out", "["]:
            drivers[int(words[3])] += 1
            continue
        for index in range(len(words) - 6):
            if (words[index] == "." and words[index + 1] in OUTPUT_PINS and words[index + 2] == "("
                    and words[index + 3] == "scan_out" and words[index + 4] == "[" and words[index + 6] == "]"):
                drivers[int(words[index + 5])] += 1
    return drivers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--chains", action="append", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Netlists
    bodies = {}
    cells = {}
    sources = {}
    try:
        for path in arguments.netlists:
            for module, body in slvt_share.statements(path).items():
                bodies[module] = body
                sources[module] = path
                cells[module] = Counter(slvt_share.instances(path, module, body))
    except (OSError, slvt_share.ParseError) as error:
        fail(str(error))
    if arguments.top not in bodies:
        fail(f"module {arguments.top} is not in the netlists given")

    ports = port_declarations(sources[arguments.top], bodies[arguments.top])
    for name, direction in (("scan_in", "input"), ("scan_out", "output"), ("scan_en", "input"),
                            (arguments.clock, "input")):
        if ports.get(name, ("", 0))[0] != direction:
            fail(f"{arguments.top} has no {direction} {name}")
    width = ports["scan_in"][1]
    if ports["scan_out"][1] != width:
        fail(f"scan_in has {width} bits and scan_out {ports['scan_out'][1]}")

    # Chains against the netlist
    lengths = {}
    for entry in arguments.chains:
        fields = entry.split(":")
        if len(fields) != 3:
            fail(f"--chains {entry}: expected FILE:MODULE:BASE[,BASE...]")
        path, module, bases = fields[0], fields[1], [int(base) for base in fields[2].split(",")]
        chains = read_chains(path)
        if module not in cells:
            fail(f"{path} describes {module}, which is not in the netlists given")

        scan_flops = sum(count for cell, count in cells[module].items() if SCAN_FLOP.match(cell))
        listed = sum(chain["count"] for chain in chains.values())
        print(f"scan-setup: {module}: {len(chains)} chains, {listed} flops listed, {scan_flops} scan flops in the netlist")
        if scan_flops != listed:
            fail(f"{path} lists {listed} flops and the netlist of {module} holds {scan_flops} scan flops")
        for bit, count in sorted(scan_out_drivers(bodies[module]).items()):
            if count > 1:
                fail(f"scan_out[{bit}] of {module} has {count} drivers")
        if module != arguments.top:
            copies = cells[arguments.top][module]
            if copies != len(bases):
                fail(f"{arguments.top} holds {copies} instances of {module}, and {len(bases)} bases are given")

        for base in bases:
            for index, chain in chains.items():
                port = base + index
                if port in lengths:
                    fail(f"scan port {port} is given twice")
                lengths[port] = chain["count"]

    missing = [port for port in range(width) if port not in lengths]
    extra = [port for port in lengths if port >= width]
    if missing or extra:
        fail(f"scan ports without a chain: {missing}; chains beyond scan_out[{width - 1}]: {extra}")

    # Bench inputs
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "lengths.hex").write_text("".join(f"{lengths[port]:x}\n" for port in range(width)))

    held = []
    released = []
    connections = []
    for name, (direction, bits) in ports.items():
        if name == arguments.clock:
            value = "shift_clock"
        elif name == "scan_in":
            value = "chain_in"
        elif name == "scan_out":
            value = "chain_out"
        elif name in ("test_mode", "scan_en"):
            value = "1'b1"
        elif direction != "input":
            continue
        elif name.endswith("_n") or name == "presetn":
            value = f"{{{bits}{{1'b1}}}}"
            released.append(name)
        else:
            value = f"{bits}'d0"
            held.append(name)
        connections.append(f"    .{name} ({value})")
    wrapper = [
        "// generated by tests/scan/scan_setup.py",
        "module scan_shift_dut (",
        "  input  logic shift_clock,",
        f"  input  logic [{width - 1}:0] chain_in,",
        f"  output wire  [{width - 1}:0] chain_out",
        ");",
        f"  {arguments.top} u_top (",
        ",\n".join(connections),
        "  );",
        "endmodule",
    ]
    (out / "scan_shift_dut.sv").write_text("\n".join(wrapper) + "\n")
    (out / "params.sh").write_text(f"chains={width}\nlongest={max(lengths.values())}\n")

    print(f"scan-setup: {width} chains of {min(lengths.values())} to {max(lengths.values())} flops, "
          f"shifted on {arguments.clock}")
    print(f"scan-setup: test_mode and scan_en at 1, resets released ({' '.join(released) or 'none'}), "
          f"{len(held)} other inputs at 0")


if __name__ == "__main__":
    main()
