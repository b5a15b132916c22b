"""Scan flops and chains on OpenDB."""

import os
import re
import sys

import odb

from odbfile import load, save

REGISTER = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$")
SCAN_FLOP = re.compile(r"^SDFHx\d_ASAP7_75t_(L|R|SL)$")


def port_net(block, name):
    bterm = block.findBTerm(name)
    if bterm is None:
        raise SystemExit(f"scan: no port {name}")
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        bterm.connect(net)
    return bterm, net


def swap(design):
    """Every DFFHQN becomes the SDFH of the same drive and Vt, with SE on scan_en.

    Both have only QN, so the function is kept.
    """
    block = design.getBlock()
    db = design.getDb()
    _, enable = port_net(block, "scan_en")
    registers = [inst for inst in block.getInsts() if REGISTER.match(inst.getMaster().getName())]
    for inst in registers:
        drive, vt = REGISTER.match(inst.getMaster().getName()).groups()
        master = db.findMaster(f"SDFHx{drive}_ASAP7_75t_{vt}")
        name = inst.getName()
        nets = {pin: inst.findITerm(pin).getNet() for pin in ("CLK", "D", "QN")}
        odb.dbInst_destroy(inst)
        flop = odb.dbInst_create(block, master, name)
        for pin, net in nets.items():
            if net is not None:
                flop.findITerm(pin).connect(net)
        flop.findITerm("SE").connect(enable)
    print(f"scan: {len(registers)} registers replaced by scan flops")


def free_chain_ports(block):
    """Chain port bits whose scan_out is tied off or open, in bit order."""
    bits = []
    index = 0
    while block.findBTerm(f"scan_out[{index}]") is not None:
        bterm = block.findBTerm(f"scan_out[{index}]")
        net = bterm.getNet()
        driver = None
        if net is not None:
            for iterm in net.getITerms():
                if iterm.isOutputSignal():
                    driver = iterm.getInst().getMaster().getName()
        if driver is None or driver.startswith("TIE"):
            bits.append(index)
        index += 1
    return bits


def release_port(block, bterm):
    net = bterm.getNet()
    if net is None:
        return
    bterm.disconnect()
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if loads or len(net.getBTerms()) > 0:
        # A tie net that synthesis shared with other loads keeps the port's
        # name, and write_verilog would join it to the port again.
        if net.getName() == bterm.getName():
            net.rename(bterm.getName().replace("[", "_").replace("]", "") + "_tie")
        return
    for iterm in list(net.getITerms()):
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith("TIE"):
            odb.dbInst_destroy(inst)
    odb.dbNet_destroy(net)


def output_net(block, flop):
    iterm = flop.findITerm("QN")
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, flop.getName() + "_scan_qn")
        iterm.connect(net)
    return net


def serpentine(flops, band):
    """Order flops by horizontal bands of the given height, alternating direction."""
    def key(flop):
        x, y = flop.getLocation()
        row = y // band
        return (row, x if row % 2 == 0 else -x)
    return sorted(flops, key=key)


def clock_net_name(flop):
    """Name of the net on a flop's clock pin, or an empty string."""
    for iterm in flop.getITerms():
        if iterm.isClocked():
            net = iterm.getNet()
            return net.getName() if net is not None else ""
    return ""


def grouped(flops, band):
    """Flops of one chain in runs of one clock net each, every run a
    serpentine, the runs in the serpentine order of their centres.

    A shift path between flops behind different clock gates sees the derate
    on the unshared part of the tree at hold: with chains in plain location
    order, the bits of the top's merge entries (one clock gate an entry)
    alternated in the chains, and on run 11 6,516 scan inputs missed hold at
    FF before repair (worst -40.8 ps)."""
    groups = {}
    for flop in flops:
        groups.setdefault(clock_net_name(flop), []).append(flop)

    def centre_key(members):
        xs = [f.getLocation()[0] for f in members]
        ys = [f.getLocation()[1] for f in members]
        x, y = sum(xs) // len(xs), sum(ys) // len(ys)
        row = y // band
        return (row, x if row % 2 == 0 else -x)

    order = []
    for name in sorted(groups, key=lambda n: (centre_key(groups[n]), n)):
        order.extend(serpentine(groups[name], band))
    return order


def stitch(design):
    """Chains from scan_in[i] to scan_out[i], ordered by placed location."""
    block = design.getBlock()
    chains = int(os.environ["SCAN_CHAINS"])
    limit = int(os.environ["SCAN_CHAIN_MAX"])
    flops = [inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())]
    bits = free_chain_ports(block)
    if len(bits) < chains:
        raise SystemExit(f"scan: {chains} chains asked for, {len(bits)} free chain ports")
    bits = bits[:chains]
    # Chains over the limit are still stitched, so that placement can go on,
    # and the floorplan check fails on them.
    if len(flops) > chains * limit:
        print(f"scan: warning, {len(flops)} flops exceed {chains} chains of {limit}")

    # Vertical strips of equal flop count, one a chain, each walked as a
    # serpentine of 10 um bands so that shift wires stay short; with
    # SCAN_GROUP_BY_CLOCK = 1, in runs of one clock net each (grouped()).
    group_by_clock = os.environ.get("SCAN_GROUP_BY_CLOCK", "0") == "1"
    flops.sort(key=lambda flop: flop.getLocation()[0])
    band = int(10 * block.getDbUnitsPerMicron())
    lengths = []
    for chain, bit in enumerate(bits):
        start = len(flops) * chain // chains
        end = len(flops) * (chain + 1) // chains
        order = grouped(flops[start:end], band) if group_by_clock else serpentine(flops[start:end], band)
        _, net = port_net(block, f"scan_in[{bit}]")
        for flop in order:
            flop.findITerm("SI").connect(net)
            net = output_net(block, flop)
        out = block.findBTerm(f"scan_out[{bit}]")
        release_port(block, out)
        out.connect(net)
        lengths.append(len(order))
    print(f"scan: {len(flops)} flops in {chains} chains, lengths {min(lengths)} to {max(lengths)}"
          + (", in runs of one clock net" if group_by_clock else ""))


def main():
    action, source, target = sys.argv[1:4]
    design = load(source)
    if action == "swap":
        swap(design)
    elif action == "stitch":
        stitch(design)
    else:
        raise SystemExit(f"scan: unknown action {action}")
    save(design, target)


if __name__ == "__main__":
    main()
