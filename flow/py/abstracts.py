"""Bring a routed top's partition abstracts up to date.

Usage: openroad -python -exit flow/py/abstracts.py IN.odb OUT.odb TECH.lef [BLOCK.lef ...]

A top is placed and routed with the abstracts (LEF) of its partitions as
they were at its floorplan. When a partition is routed again, its abstract
can change while its outline and pins stay. This script compares each
partition master in the routed database with the partition's current LEF:

* same outline, pins and obstructions: nothing is done;
* same outline and pins, other obstructions: the instances are moved to a
  master read from the current LEF and the old master is removed, so that
  the ECO stage's detailed route checks the top's wires against the current
  obstructions and repairs them;
* another outline or other pins: the script fails, since the top must then
  be placed again from its floorplan.

It writes OUT.odb in every case and prints one 'abstract:' line a partition.
"""

import sys

import odb


def geometry(master):
    pins = {}
    for mterm in master.getMTerms():
        boxes = []
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                boxes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        pins[mterm.getName()] = sorted(boxes)
    obstructions = sorted(
        (box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
        for box in master.getObstructions()
    )
    return (master.getWidth(), master.getHeight()), pins, obstructions


def main():
    source, target, tech_lef = sys.argv[1:4]
    block_lefs = sys.argv[4:]
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    status = 0
    for path in block_lefs:
        scratch = odb.dbDatabase.create()
        odb.read_lef(scratch, tech_lef)
        lib = odb.read_lef(scratch, path)
        if lib is None:
            print(f"abstract: {path} could not be read")
            status = 1
            continue
        for current in lib.getMasters():
            name = current.getName()
            insts = [inst for inst in block.getInsts() if inst.getMaster().getName() == name]
            if not insts:
                print(f"abstract: {name} has no instance")
                continue
            used = insts[0].getMaster()
            size_now, pins_now, obs_now = geometry(current)
            size_used, pins_used, obs_used = geometry(used)
            if size_now != size_used or pins_now != pins_used:
                changed = [pin for pin in pins_now if pins_now[pin] != pins_used.get(pin)]
                print(f"abstract: {name} FAIL, outline or pins differ from {path} "
                      f"({len(changed)} pins, outline {size_used} -> {size_now}); place the top again")
                status = 1
                continue
            if obs_now == obs_used:
                print(f"abstract: {name} unchanged")
                continue
            new_lib = odb.read_lef(db, path)
            new_master = new_lib.findMaster(name)
            for inst in insts:
                if not inst.swapMaster(new_master):
                    print(f"abstract: {name} FAIL, {inst.getName()} could not take the current master")
                    status = 1
            if status == 0:
                odb.dbMaster.destroy(used)
            print(f"abstract: {name} obstructions updated from {path} on {len(insts)} instances "
                  f"({len(obs_used)} boxes -> {len(obs_now)})")
    odb.write_db(db, target)
    sys.exit(status)


if __name__ == "__main__":
    main()
