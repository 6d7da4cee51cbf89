#!/usr/bin/env python3
# ============================================================================
# spef_stitch.py  Top and partition SPEF joined at the boundary
# ============================================================================
"""usage: spef_stitch.py --top TOP.spef --partition PART.spef
                        --instance NAME [--instance NAME ...]
                        --output BOUNDARY.spef --table BOUNDARY.txt

Each net of the top that reaches a partition pin is written once, joined at
that pin to the partition's port net. It keeps the top's name, because the
delay calculator looks a driver's parasitics up under the highest net of its
flat net. The table gives the state of every instance pin: stitched,
outside_only, inside_only or open.
"""

import argparse
import re
import sys

HEADER_KEYS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT")
HEADER_ONLY = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION",
               "*DESIGN_FLOW", "*L_UNIT")
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
CAP_LINE = re.compile(rf"^\d+\s+(\S+)\s+(?:(\S+)\s+)?({NUMBER})\s*$")
RES_LINE = re.compile(rf"^\d+\s+(\S+)\s+(\S+)\s+({NUMBER})\s*$")
D_NET_LINE = re.compile(rf"^\*D_NET\s+(\S+)\s+({NUMBER})\s*$")
CONN_LINE = re.compile(r"^\*([IP])\s+(\S+)\s+([IOB])(\s.*)?$")
PART_OFFSET = 1000000


class StitchError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

class Net:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.conns = []
        self.caps = []
        self.ress = []


def read_spef(path, keep):
    """Yield (header, name_map, ports) once, then every net that keep() accepts."""
    header = {}
    name_map = {}
    ports = []
    section = "header"
    net = None
    number = 0
    try:
        handle = open(path)
    except OSError as error:
        raise StitchError(f"{path}: {error.strerror}")

    def unparsed():
        raise StitchError(f"{path}:{number}: unparsed line: {raw.rstrip()}")

    with handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line:
                continue
            word = line.split(None, 1)[0]

            if word == "*D_NET":
                if net is not None:
                    unparsed()
                if section != "nets":
                    yield header, name_map, ports
                    section = "nets"
                match = D_NET_LINE.match(line)
                if not match:
                    unparsed()
                net = Net(match.group(1), number)
                subsection = None
                continue

            if section == "nets":
                if net is None:
                    unparsed()
                if word in ("*CONN", "*CAP", "*RES"):
                    subsection = word
                elif word == "*END":
                    if keep(net):
                        yield net
                    net = None
                elif subsection == "*CONN":
                    match = CONN_LINE.match(line)
                    if not match:
                        unparsed()
                    net.conns.append((match.group(1), match.group(2), match.group(3),
                                      (match.group(4) or "").strip()))
                elif subsection == "*CAP":
                    match = CAP_LINE.match(line)
                    if not match:
                        unparsed()
                    net.caps.append((match.group(1), match.group(2), float(match.group(3))))
                elif subsection == "*RES":
                    match = RES_LINE.match(line)
                    if not match:
                        unparsed()
                    net.ress.append((match.group(1), match.group(2), match.group(3)))
                else:
                    unparsed()
                continue

            if word in HEADER_KEYS + HEADER_ONLY and section == "header":
                header[word] = line.split(None, 1)[1] if " " in line else ""
            elif word == "*NAME_MAP":
                section = "name_map"
            elif word == "*PORTS":
                section = "ports"
            elif section == "name_map" and re.match(r"^\*\d+\s+\S+$", line):
                index, name = line.split()
                name_map[index] = name
            elif section == "ports" and re.match(r"^\S+\s+[IOB](\s.*)?$", line):
                ports.append(line.split()[0])
            else:
                unparsed()

    if net is not None:
        raise StitchError(f"{path}: net {net.name} of line {net.line} has no *END")
    if section != "nets":
        yield header, name_map, ports


def resolve(token, name_map, path):
    """Full SPEF name of a node or net token."""
    head, colon, tail = token.partition(":")
    if head.startswith("*"):
        if head not in name_map:
            raise StitchError(f"{path}: {head} is not in the name map")
        head = name_map[head]
    return head + colon + tail


# ----------------------------------------------------------------------------
# Partition port nets
# ----------------------------------------------------------------------------

def read_partition(path):
    reader = read_spef(path, lambda net: any(kind == "P" for kind, *_ in net.conns))
    header, name_map, ports = next(reader)
    port_nets = {}
    for net in reader:
        port_conns = [conn for conn in net.conns if conn[0] == "P"]
        if len(port_conns) != 1:
            raise StitchError(f"{path}:{net.line}: net {net.name} reaches "
                              f"{len(port_conns)} ports, so it cannot be joined once")
        port = resolve(port_conns[0][1], name_map, path)
        if any(number >= PART_OFFSET for number in node_numbers(net)):
            raise StitchError(f"{path}:{net.line}: net {net.name} has node numbers beyond "
                              f"{PART_OFFSET}")
        if port in port_nets:
            raise StitchError(f"{path}:{net.line}: port {port} has two nets")
        port_nets[port] = net
    for port in port_nets:
        if port not in ports:
            raise StitchError(f"{path}: port {port} has a net but is not under *PORTS")
    return header, name_map, ports, port_nets


# ----------------------------------------------------------------------------
# Joining
# ----------------------------------------------------------------------------

class Stitched:
    def __init__(self, name):
        self.name = name
        self.conns = []
        self.ground = {}
        self.ress = []
        self.own = set()

    def add_ground(self, node, cap):
        self.ground[node] = self.ground.get(node, 0.0) + cap

    # Coupling is grounded at this net's node, as read_spef does without
    # -keep_capacitive_coupling.
    def add_caps(self, caps, rename, where):
        for node, other, cap in caps:
            node = rename(node)
            if other is None:
                self.add_ground(node, cap)
                continue
            other = rename(other)
            if node in self.own:
                self.add_ground(node, cap)
            elif other in self.own:
                self.add_ground(other, cap)
            else:
                raise StitchError(f"{where}: coupling {node} {other} touches no node of the net")

    def check_connected(self, where):
        parent = {}

        def find(node):
            parent.setdefault(node, node)
            while parent[node] != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        for node1, node2, _ in self.ress:
            parent[find(node1)] = find(node2)
        pins = [conn[1] for conn in self.conns]
        roots = {find(pin) for pin in pins}
        if len(roots) > 1:
            raise StitchError(f"{where}: net {self.name} falls apart into {len(roots)} pieces "
                              f"after joining")


def node_numbers(net):
    numbers = []
    for node, other, _ in net.caps:
        for token in (node, other):
            if token and token.startswith(net.name + ":"):
                suffix = token.split(":", 1)[1]
                if suffix.isdigit():
                    numbers.append(int(suffix))
    return numbers


def stitch(top_net, top_path, top_map, instances, partition, part_path):
    _, part_map, ports, port_nets = partition
    name = resolve(top_net.name, top_map, top_path)
    stitched = Stitched(name)
    where = f"{top_path}:{top_net.line}"

    if any(number >= PART_OFFSET for number in node_numbers(top_net)):
        raise StitchError(f"{where}: net {name} has node numbers beyond {PART_OFFSET}")

    def rename_top(token):
        full = resolve(token, top_map, top_path)
        if token.startswith(top_net.name + ":"):
            return name + ":" + token.split(":", 1)[1]
        return full

    for kind, node, direction, rest in top_net.conns:
        full = rename_top(node)
        stitched.conns.append((kind, full, direction, rest))
        stitched.own.add(full)
    for node, other, _ in top_net.caps:
        if node.startswith(top_net.name + ":"):
            stitched.own.add(rename_top(node))
    for node1, node2, _ in top_net.ress:
        stitched.own.update((rename_top(node1), rename_top(node2)))
    joined = []

    for kind, node, direction, rest in list(top_net.conns):
        full = resolve(node, top_map, top_path)
        instance, _, port = full.partition(":")
        if kind != "I" or instance not in instances:
            continue
        if port not in ports:
            raise StitchError(f"{where}: {instance} has no port {port} in {part_path}")
        if port not in port_nets:
            joined.append((instance, port, "outside_only"))
            continue
        part_net = port_nets[port]
        offset = PART_OFFSET * (len(joined) + 1)
        net_prefix = part_net.name + ":"

        def rename_part(token, instance=instance, offset=offset, net_prefix=net_prefix):
            if token.startswith(net_prefix) and token[len(net_prefix):].isdigit():
                return f"{name}:{int(token[len(net_prefix):]) + offset}"
            full_part = resolve(token, part_map, part_path)
            if ":" not in full_part:
                return f"{instance}:{full_part}"
            return f"{instance}/{full_part}"

        for part_kind, part_node, part_direction, part_rest in part_net.conns:
            if part_kind == "P":
                continue
            full_part = rename_part(part_node)
            stitched.conns.append(("I", full_part, part_direction, part_rest))
            stitched.own.add(full_part)
        for part_node, _, _ in part_net.caps:
            if part_node.startswith(net_prefix):
                stitched.own.add(rename_part(part_node))
        for node1, node2, _ in part_net.ress:
            stitched.own.update((rename_part(node1), rename_part(node2)))
        stitched.add_caps(part_net.caps, rename_part, f"{part_path}:{part_net.line}")
        stitched.ress.extend((rename_part(node1), rename_part(node2), value)
                             for node1, node2, value in part_net.ress)
        joined.append((instance, port, "stitched"))

    stitched.add_caps(top_net.caps, rename_top, where)
    stitched.ress.extend((rename_top(node1), rename_top(node2), value)
                         for node1, node2, value in top_net.ress)
    if any(state == "stitched" for _, _, state in joined):
        stitched.check_connected(where)
    return stitched, joined


def write_net(handle, net):
    total = sum(net.ground.values())
    handle.write(f"\n*D_NET {net.name} {total:.6g}\n*CONN\n")
    for kind, node, direction, rest in net.conns:
        handle.write(f"*{kind} {node} {direction}{' ' + rest if rest else ''}\n")
    handle.write("*CAP\n")
    for number, (node, cap) in enumerate(net.ground.items(), 1):
        handle.write(f"{number} {node} {cap:.6g}\n")
    handle.write("*RES\n")
    for number, (node1, node2, value) in enumerate(net.ress, 1):
        handle.write(f"{number} {node1} {node2} {value}\n")
    handle.write("*END\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Join top and partition SPEF at the boundary.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--instance", action="append", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()
    instances = set(args.instance)

    partition = read_partition(args.partition)
    part_header = partition[0]

    # Only nets that reach a partition pin are kept, to hold the top's file
    # to one pass without loading all of it.
    top_map = {}
    instance_indices = set()

    def touches_partition(net):
        return any(kind == "I" and node.split(":", 1)[0] in instance_indices
                   for kind, node, _, _ in net.conns)

    reader = read_spef(args.top, touches_partition)
    top_header, names, _ = next(reader)
    top_map.update(names)
    instance_indices.update(instances)
    for index, name in top_map.items():
        if name in instances:
            instance_indices.add(index)
    for name in instances:
        if name not in top_map.values():
            raise StitchError(f"{args.top}: instance {name} is not in the name map")
    for key in HEADER_KEYS:
        if top_header.get(key) != part_header.get(key):
            raise StitchError(f"{key} differs: top {top_header.get(key)}, "
                              f"partition {part_header.get(key)}")

    states = {}
    nets = 0
    try:
        output = open(args.output, "w")
    except OSError as error:
        raise StitchError(f"{args.output}: {error.strerror}")
    with output:
        # the header is the top's, since the parser needs every field
        for key in ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION",
                    "*DESIGN_FLOW") + HEADER_KEYS + ("*L_UNIT",):
            if key not in top_header:
                raise StitchError(f"{args.top}: no {key} in the header")
            value = '"spef_stitch.py"' if key == "*PROGRAM" else top_header[key]
            output.write(f"{key} {value}\n")
        for top_net in reader:
            stitched, joined = stitch(top_net, args.top, top_map, instances, partition,
                                      args.partition)
            for instance, port, state in joined:
                if (instance, port) in states:
                    raise StitchError(f"{instance}:{port} is on two nets of the top")
                states[(instance, port)] = (state, stitched.name)
            if any(state == "stitched" for _, _, state in joined):
                write_net(output, stitched)
                nets += 1

    ports, port_nets = partition[2], partition[3]
    counts = {}
    with open(args.table, "w") as table:
        for instance in sorted(instances):
            for port in ports:
                state, top_name = states.get((instance, port), (None, "-"))
                if state is None:
                    state = "inside_only" if port in port_nets else "open"
                counts[state] = counts.get(state, 0) + 1
                table.write(f"{instance} {port} {state} {top_name}\n")

    summary = ", ".join(f"{count} {state}" for state, count in sorted(counts.items()))
    print(f"spef_stitch: {nets} nets written to {args.output}; pins: {summary}")


if __name__ == "__main__":
    try:
        main()
    except StitchError as error:
        print(f"spef_stitch: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
