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
  obstructions. A top wire that enters an area the partition has newly
  obstructed is removed, so that the ECO's detailed route lays the net again
  from its guides: left in place, the router repaired such a wire by itself
  for none of nine iterations (the scan net at the corner of one slice in
  the top's first repair ECO);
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


def subtract(box, cutters):
    """Parts of box (x1, y1, x2, y2) that no cutter covers."""
    parts = [box]
    for cx1, cy1, cx2, cy2 in cutters:
        kept = []
        for x1, y1, x2, y2 in parts:
            if cx1 >= x2 or cx2 <= x1 or cy1 >= y2 or cy2 <= y1:
                kept.append((x1, y1, x2, y2))
                continue
            if y1 < cy1:
                kept.append((x1, y1, x2, cy1))
            if cy2 < y2:
                kept.append((x1, cy2, x2, y2))
            if x1 < cx1:
                kept.append((x1, max(y1, cy1), cx1, min(y2, cy2)))
            if cx2 < x2:
                kept.append((cx2, max(y1, cy1), x2, min(y2, cy2)))
        parts = kept
    return parts


def gained(obs_now, obs_used):
    """Obstructed areas of the current abstract that the old one left open, by layer."""
    areas = []
    for layer, *box in obs_now:
        cutters = [tuple(old) for old_layer, *old in obs_used if old_layer == layer]
        areas.extend((layer, part) for part in subtract(tuple(box), cutters))
    return areas


def placed(inst, layer, box):
    """A master box in the block's coordinates."""
    transform = inst.getTransform()
    low = odb.Point(box[0], box[1])
    high = odb.Point(box[2], box[3])
    transform.apply(low)
    transform.apply(high)
    return layer, (min(low.x(), high.x()), min(low.y(), high.y()), max(low.x(), high.x()), max(low.y(), high.y()))


def wire_boxes(wire):
    """(layer, box) of every wire segment and via enclosure of a routed net."""
    boxes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia()
                if via is None:
                    continue
                x = (shape.xMin() + shape.xMax()) // 2
                y = (shape.yMin() + shape.yMax()) // 2
                for box in via.getBoxes():
                    boxes.append((box.getTechLayer().getName(),
                                  (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())))
            else:
                boxes.append((shape.getTechLayer().getName(),
                              (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
    return boxes


def remove_entering_wires(block, areas):
    """Removes the wire of every signal net that overlaps one of areas [(inst, layer, box)]."""
    removed = 0
    for net in block.getNets():
        wire = net.getWire()
        if net.isSpecial() or wire is None:
            continue
        for layer, (x1, y1, x2, y2) in wire_boxes(wire):
            hit = next((inst for inst, area_layer, (a1, b1, a2, b2) in areas
                        if area_layer == layer and x1 < a2 and x2 > a1 and y1 < b2 and y2 > b1), None)
            if hit is not None:
                print(f"abstract: wire of {net.getName()} removed, it enters the area that "
                      f"{hit} newly obstructs on {layer}")
                odb.dbWire.destroy(wire)
                removed += 1
                break
    return removed


def main():
    source, target, tech_lef = sys.argv[1:4]
    block_lefs = sys.argv[4:]
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    status = 0
    new_areas = []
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
            areas = gained(obs_now, obs_used)
            new_areas.extend((inst.getName(), *placed(inst, layer, box)) for inst in insts for layer, box in areas)
            print(f"abstract: {name} obstructions updated from {path} on {len(insts)} instances "
                  f"({len(obs_used)} boxes -> {len(obs_now)}, {len(areas)} newly obstructed areas)")
    if new_areas:
        removed = remove_entering_wires(block, new_areas)
        print(f"abstract: {removed} wires removed for the ECO's detailed route")
    odb.write_db(db, target)
    sys.exit(status)


if __name__ == "__main__":
    main()
