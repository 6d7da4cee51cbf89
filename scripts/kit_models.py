#!/usr/bin/env python3
# ============================================================================
# kit_models.py  Kit cell models for every threshold flavour
# ============================================================================
"""usage: kit_models.py [--liberty] OUTPUT.v"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
LIBERTY_GROUPS = ("SIMPLE", "INVBUF", "AO", "OA", "SEQ")
LIBERTY_CORNER = "TT"

CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;
  reg    enable_latch;
  always_latch begin
    if (!CLK) begin
      enable_latch <= ENA | SE;
    end
  end
  assign GCLK = CLK & enable_latch;
endmodule
"""


def fail(message):
    sys.exit(f"kit_models: {message}")


def kit_modules():
    """The kit's RVT modules and primitives, each by name."""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    kit = Path(flow_home) / "platforms/asap7/verilog/stdcell"
    sources = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v")) + [kit / "empty.v"]
    if len(sources) < 6 or not all(path.is_file() for path in sources):
        fail(f"the kit's cell models are missing under {kit}")

    primitives = {}
    modules = {}
    block = re.compile(r"^(primitive|module)\s+(\w+).*?^end\1\b", re.S | re.M)
    for path in sources:
        for match in block.finditer(path.read_text()):
            kind, name = match.group(1), match.group(2)
            if kind == "primitive":
                primitives.setdefault(name, match.group(0))
            elif name.endswith("_ASAP7_75t_R"):
                modules.setdefault(name, match.group(0))
    for cell in ("SDFHx1_ASAP7_75t_R", "ICGx1_ASAP7_75t_R", "DFFHQNx1_ASAP7_75t_R"):
        if cell not in modules:
            fail(f"no model of {cell} in the kit's files")
    return primitives, modules


def renamed(name, flavour):
    return re.sub(r"_ASAP7_75t_R$", f"_ASAP7_75t_{flavour}", name)


# The kit ships its models for RVT only. The logic of the other flavours is
# the same, so each module is written again under their suffixes.
def behavioural(output):
    primitives, modules = kit_modules()
    lines = ["`timescale 1ns/10ps", ""]
    lines += list(primitives.values())
    for flavour in FLAVOURS:
        for name, body in modules.items():
            lines += ["`celldefine", body.replace(name, renamed(name, flavour), 1), "`endcelldefine"]
    output.write_text("\n".join(lines) + "\n")
    return len(modules) * len(FLAVOURS)


# Verilator evaluates the kit's sequential primitives in zero time, so a
# chain of them passes a bit through several flops on one edge. For
# Verilator the cells come from their Liberty functions instead. Liberty has
# no function for the clock gates and the physical-only cells.
def from_liberty(output):
    _, modules = kit_modules()
    library = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    commands = []
    for flavour in FLAVOURS.values():
        for group in LIBERTY_GROUPS:
            found = sorted(library.glob(f"asap7sc7p5t_{group}_{flavour}_{LIBERTY_CORNER}_nldm_*.lib*"))
            if not found:
                fail(f"no {group} {flavour} Liberty at {LIBERTY_CORNER} under {library}")
            commands.append(f"read_liberty -ignore_miss_func {found[0]}")
    yosys_output = output.with_suffix(".yosys.v")
    commands.append(f"write_verilog -noattr {yosys_output}")
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], capture_output=True, text=True)
    if result.returncode != 0 or not yosys_output.is_file():
        fail(f"yosys could not read the Liberty files: {result.stderr.strip()[-400:]}")
    text = yosys_output.read_text()
    defined = set(re.findall(r"^module\s+(\w+)", text, re.M))

    # clock gates and physical-only cells
    extra = []
    for flavour in FLAVOURS:
        for name in modules:
            cell = renamed(name, flavour)
            if cell in defined:
                continue
            if cell.startswith("ICG"):
                extra.append(CLOCK_GATE.format(name=cell))
            elif re.match(r"(TAPCELL|FILLER|DECAP)", cell):
                extra.append(f"module {cell};\nendmodule\n")
            else:
                continue
            defined.add(cell)

    output.write_text("`timescale 1ns/10ps\n" + text + "\n" + "\n".join(extra))
    yosys_output.unlink()
    return len(defined)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--liberty", action="store_true")
    arguments = parser.parse_args()
    output = Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    if arguments.liberty:
        count = from_liberty(output)
        print(f"kit_models: {count} cells from Liberty in {output}")
    else:
        count = behavioural(output)
        print(f"kit_models: {count} cells from the kit's models in {output}")


if __name__ == "__main__":
    main()
