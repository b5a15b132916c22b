"""Static drop at the top level's own cells, from a sign-off run's node voltages.

Usage: python3 scripts/ir_top_cells.py IR_FOLDER --supply 0.7 --limit-pct 2 --partition u_slice0 ...

The sign-off command's ir check writes the voltage at every instance's supply
node to IR_FOLDER/VDD.voltage.csv and IR_FOLDER/VSS.voltage.csv. At the top
level it gives each partition one node, at the partition's centre, that
carries the partition's whole current. This script reads the same files,
leaves out the partitions' nodes (named by --partition), and reports the
worst drop at the top's own cells and at the partition nodes, each against
the limit.

It exits 1 when a drop at the top's cells is over the limit, and 2 when a
file is missing, a line does not parse, a named partition has no node, or no
cell node is found.
"""

import argparse
import csv
import os
import sys


def read_nodes(path):
    nodes = []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or [h.strip() for h in header[:6]] != [
            "Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, start=2):
            if len(row) != 6:
                raise ValueError(f"{path}:{number}: {len(row)} fields")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise ValueError(f"{path}:{number}: unparsed line {row}")
            nodes.append((row[0].replace("\\", ""), x, y, volts))
    return nodes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--partition", action="append", default=[])
    args = parser.parse_args()

    status = 0
    for net, ground in (("VDD", False), ("VSS", True)):
        path = os.path.join(args.folder, f"{net}.voltage.csv")
        if not os.path.exists(path):
            print(f"ERROR {net}: {path} is missing")
            return 2
        try:
            nodes = read_nodes(path)
        except ValueError as error:
            print(f"ERROR {net}: {error}")
            return 2
        cells = []
        partitions = {}
        for name, x, y, volts in nodes:
            drop = volts if ground else args.supply - volts
            if name in args.partition:
                partitions[name] = (drop, x, y)
            else:
                cells.append((drop, name, x, y))
        missing = [name for name in args.partition if name not in partitions]
        if missing or not cells:
            print(f"ERROR {net}: no node for {', '.join(missing) or 'any cell'}")
            return 2
        drop, name, x, y = max(cells)
        pct = 100 * drop / args.supply
        verdict = "PASS" if pct <= args.limit_pct else "FAIL"
        if verdict == "FAIL":
            status = max(status, 1)
        print(f"{verdict}  {net} top cells: worst {pct:.2f}% ({drop * 1000:.1f} mV) at {name} "
              f"({x:.3f}, {y:.3f}), {len(cells):,} nodes, limit {args.limit_pct}%")
        for pname in args.partition:
            pdrop, px, py = partitions[pname]
            print(f"      {net} partition node {pname} ({px:.3f}, {py:.3f}): {100 * pdrop / args.supply:.2f}% "
                  f"({pdrop * 1000:.1f} mV), not judged here")
    return status


if __name__ == "__main__":
    sys.exit(main())
