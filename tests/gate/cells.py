"""Simulation models of the ASAP7 cells for every threshold voltage, from the platform's RVT Verilog."""

import argparse
import glob
import os
import re
import sys

FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
VT_TAGS = ("R", "L", "SL")
PHYSICAL = ("TAPCELL", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")

MODULE = re.compile(r"^module (\w+)_ASAP7_75t_R\b")
PRIMITIVE = re.compile(r"^primitive (\w+)")
DELAYED = re.compile(r"^\s*wire (delayed_\w+(?:,\s*delayed_\w+)*);")
FLOP_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);")


def chunks(text, start, end):
    """Blocks from a line matching start to the next line equal to end."""
    block = None
    for line in text.splitlines():
        if block is None:
            if start.match(line):
                block = [line]
        else:
            block.append(line)
            if line.strip() == end:
                yield block
                block = None
    if block is not None:
        raise SystemExit(f"cells: unterminated {block[0]}")


def functional(block):
    """The module without its timing section, with each delayed input tied to its pin.

    The specify block is what drives the delayed_ nets in the kit's models, so
    they are assigned here instead.
    """
    body = []
    delayed = []
    sequential = any(re.match(r"^\s*altos_(dff|latch)", line) for line in block)
    for line in block:
        if line.strip() == "// Timing":
            break
        match = DELAYED.match(line)
        if match:
            delayed += [name.strip() for name in match.group(1).split(",")]
        output = FLOP_OUTPUT.match(line)
        if sequential and output:
            # A flop output moves one step after the edge, so that a zero-delay clock tree
            # settles at every register before any data changes.
            line = f"{output.group(1)}buf `GATE_CLOCK_TO_Q ({output.group(2)}, {output.group(3)});"
        body.append(line)
    if not body or not MODULE.match(body[0]):
        raise SystemExit(f"cells: no module line in {block[0]}")
    for name in delayed:
        if name.endswith("__bar"):
            continue
        body.append(f"\tassign {name} = {name[len('delayed_'):]};")
    body.append("endmodule")
    return body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("platform", help="the platform's verilog/stdcell folder")
    parser.add_argument("output")
    args = parser.parse_args()

    primitives = {}
    modules = {}
    for family in FAMILIES:
        paths = sorted(glob.glob(os.path.join(args.platform, f"asap7sc7p5t_{family}_RVT_*.v")))
        if len(paths) != 1:
            raise SystemExit(f"cells: {len(paths)} files for {family} in {args.platform}")
        with open(paths[0]) as handle:
            text = handle.read()
        for block in chunks(text, PRIMITIVE, "endprimitive"):
            name = PRIMITIVE.match(block[0]).group(1)
            if name in primitives and primitives[name] != block:
                raise SystemExit(f"cells: primitive {name} differs between files")
            primitives[name] = block
        for block in chunks(text, MODULE, "endmodule"):
            modules[MODULE.match(block[0]).group(1)] = functional(block)
    if len(modules) < 150:
        raise SystemExit(f"cells: only {len(modules)} cells read")

    lines = [f"// written by tests/gate/cells.py from {args.platform}", "`timescale 1ns/1ps",
             "`ifndef GATE_CLOCK_TO_Q", "`define GATE_CLOCK_TO_Q #0.01", "`endif", ""]
    for block in primitives.values():
        lines += block + [""]
    for vt in VT_TAGS:
        for name, block in sorted(modules.items()):
            lines.append(block[0].replace(f"{name}_ASAP7_75t_R", f"{name}_ASAP7_75t_{vt}", 1))
            lines += block[1:] + [""]
        for name in PHYSICAL:
            lines += [f"module {name}_ASAP7_75t_{vt};", "endmodule", ""]

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output + ".tmp", "w") as handle:
        handle.write("\n".join(lines))
    os.replace(args.output + ".tmp", args.output)
    print(f"cells: {len(modules)} cells in {len(VT_TAGS)} threshold voltages, {len(primitives)} primitives")


if __name__ == "__main__":
    sys.exit(main())
