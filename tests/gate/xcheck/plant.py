"""A copy of a database in which the register behind one output port loses its reset.

Usage: openroad -python -exit tests/gate/xcheck/plant.py DATABASE COPY PORT

The register's D input is taken from its own output through an inverter, so it
holds whatever it powered up with, as a register without reset would.
"""

import re
import sys

import odb

SCAN_FLOP = re.compile(r"^SDFHx\d_ASAP7_75t_(L|R|SL)$")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_(L|R|SL)$")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def main():
    database, copy, port = sys.argv[1:4]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    bterm = block.findBTerm(port)
    if bterm is None:
        raise SystemExit(f"plant: no port {port}")

    inst = driver(bterm.getNet())
    while inst is not None and REPEATER.match(inst.getMaster().getName()):
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        inst = driver(inputs[0].getNet())
    if inst is None or not SCAN_FLOP.match(inst.getMaster().getName()):
        raise SystemExit(f"plant: {port} is not driven by a register through buffers")

    output = inst.findITerm("QN").getNet()
    hold = odb.dbNet_create(block, "planted_hold")
    inverter = odb.dbInst_create(block, db.findMaster("INVx1_ASAP7_75t_R"), "planted_hold_inverter")
    inverter.findITerm("A").connect(output)
    inverter.findITerm("Y").connect(hold)
    inst.findITerm("D").disconnect()
    inst.findITerm("D").connect(hold)
    print(f"plant: {inst.getName()} behind {port} holds its value, without reset")
    odb.write_db(db, copy)


if __name__ == "__main__":
    main()
