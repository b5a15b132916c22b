"""A copy of a database with two neighbouring links of one scan chain swapped.

Usage: openroad -python -exit tests/gate/scan_shift/plant.py DATABASE COPY CHAIN POSITION

The flop at POSITION then shifts from its own output and drops out of the
chain, so the chain is one flop shorter and no longer inverts as before.
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb  # noqa: E402

from chains import successors  # noqa: E402


def main():
    database, copy, chain, position = sys.argv[1:5]
    position = int(position)
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()

    net = block.findBTerm(f"scan_in[{chain}]").getNet()
    order = []
    while len(order) < position + 2:
        found = successors(net, 0)
        if len(found) != 1 or found[0][0] != "flop":
            raise SystemExit(f"plant: chain {chain} has no flop at {len(order)}")
        order.append(found[0][1])
        net = found[0][1].getInst().findITerm("QN").getNet()

    first, second = order[position], order[position + 1]
    first_net, second_net = first.getNet(), second.getNet()
    first.disconnect()
    second.disconnect()
    first.connect(second_net)
    second.connect(first_net)
    print(f"plant: chain {chain}, SI of {first.getInst().getName()} and {second.getInst().getName()} swapped")
    odb.write_db(db, copy)


if __name__ == "__main__":
    main()
