"""Scan chains of a database, with the flops and inversions on each, as a JSON table.

Usage: openroad -python -exit tests/gate/scan_shift/chains.py DATABASE TABLE [MASTER=TABLE ...]

A partition's chain j is taken from the partition's own TABLE, so that a chain of
the top counts the flops of every partition that it passes through.
"""

import json
import re
import sys

import odb

SCAN_FLOP = re.compile(r"^SDFHx\d_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(L|R|SL)$")
BIT = re.compile(r"^scan_(in|out)\[(\d+)\]$")


def fail(message):
    print(f"chains: {message}")
    sys.exit(1)


def output_net(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if len(outputs) != 1:
        fail(f"{inst.getName()} has {len(outputs)} outputs")
    return outputs[0].getNet()


def successors(net, inversions):
    """Scan inputs, partition scan pins and scan-out ports reached from a net, each with the
    inversions on the way."""
    found = []
    pending = [(net, inversions)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out["):
                found.append(("port", bterm, inversions))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", iterm, inversions))
            elif inst.getMaster().isBlock() and pin.startswith("scan_in["):
                found.append(("partition", iterm, inversions))
            elif BUFFER.match(master):
                pending.append((output_net(inst), inversions))
            elif INVERTER.match(master):
                pending.append((output_net(inst), inversions + 1))
    return found


def trace(block, bit, partitions, on_chain):
    net = block.findBTerm(f"scan_in[{bit}]").getNet()
    flops = 0
    inversions = 0
    own = 0
    path = []
    while True:
        found = successors(net, inversions)
        if len(found) != 1:
            names = ", ".join(f"{kind} {item.getName() if kind == 'port' else item.getInst().getName()}"
                              for kind, item, _ in found[:4])
            fail(f"scan_in[{bit}] reaches {len(found)} next stages after {flops} flops ({names or 'none'})")
        kind, item, inversions = found[0]
        if kind == "port":
            end = int(BIT.match(item.getName()).group(2))
            if end != bit:
                fail(f"scan_in[{bit}] ends at scan_out[{end}]")
            return {"bit": bit, "flops": flops, "own_flops": own, "inversions": inversions, "path": path}
        inst = item.getInst()
        if kind == "flop":
            if inst.getId() in on_chain:
                fail(f"scan_in[{bit}] reaches {inst.getName()} a second time")
            on_chain.add(inst.getId())
            flops += 1
            own += 1
            # the scan flop has only QN, so every flop inverts the shifted bit
            inversions += 1
            net = inst.findITerm("QN").getNet()
            continue
        master = inst.getMaster().getName()
        if master not in partitions:
            fail(f"scan_in[{bit}] enters {inst.getName()} ({master}), which has no chain table")
        inner = int(BIT.match(item.getMTerm().getName()).group(2))
        chain = partitions[master]["chains"][inner]
        flops += chain["flops"]
        inversions += chain["inversions"]
        path.append(f"{inst.getName()}:{inner}")
        net = inst.findITerm(f"scan_out[{inner}]").getNet()


def main():
    database, table = sys.argv[1:3]
    partitions = {}
    for argument in sys.argv[3:]:
        master, path = argument.split("=", 1)
        with open(path) as handle:
            partitions[master] = json.load(handle)

    db = odb.dbDatabase.create()
    if odb.read_db(db, database) is None:
        fail(f"cannot read {database}")
    block = db.getChip().getBlock()
    flops = [inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())]
    on_chain = set()
    chains = []
    bit = 0
    while block.findBTerm(f"scan_in[{bit}]") is not None:
        chains.append(trace(block, bit, partitions, on_chain))
        bit += 1
    if not chains:
        fail(f"{database} has no scan_in ports")
    if len(on_chain) != len(flops):
        fail(f"{len(flops) - len(on_chain)} of {len(flops)} scan flops are on no chain")

    result = {"database": database, "block": block.getName(), "scan_flops": len(flops), "chains": chains}
    with open(table, "w") as handle:
        json.dump(result, handle, indent=1)
    lengths = [chain["flops"] for chain in chains]
    print(f"chains: {block.getName()} {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{len(flops)} scan flops of its own")


if __name__ == "__main__":
    main()
