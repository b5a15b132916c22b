"""Route repair at markers that the ECO's detailed route leaves, with widened guides.

Usage: openroad -python -exit flow/py/corners.py
(environment: BUILD, THREADS, SIGNAL_LAYERS, CLOCK_LAYERS,
ECO_DRT_END_ITERATION, ECO_CORNER_ROUNDS, ECO_CORNER_GUIDE_MARGIN,
ECO_CORNER_KEEPOUT_ROUND, ECO_CORNER_REGUIDE_ROUND, ECO_CORNER_REGUIDE_MARGIN)

Reads BUILD/5_3_eco.odb, the ECO stage's routed database, and writes
BUILD/5_4_corners.odb.

The top's global route works on gcells of 0.57 um. Along a partition's edge
the abstract's obstruction covers most of a gcell: at the north-east corner
of u_slice2 it ends 36 nm short of the gcell column's east side and 90 nm
short of the gcell row's north side. The global route still counted free
tracks there and turned nets through that corner gcell, and the detailed
route, which keeps each net inside its guides, had no room for their vias:
runs 12 to 14 ended with 4 to 28 markers within 1.6 um of that corner.
Routing the nets at the markers again from the same guides did not remove
them (run 12: 10 markers, then 20 and 28 after two rounds).

Each round reads the markers of the last detailed route, removes the wires
of the signal nets named at them, and gives each of those nets one more
guide on every signal layer round each of its markers: the marker's gcell
widened by ECO_CORNER_GUIDE_MARGIN gcells on each side. The detailed route
then lays those nets again with room round the corner. Every other net
keeps its wires and guides. Up to ECO_CORNER_ROUNDS rounds while markers
are left; with 0 rounds the database is written as read.

From round ECO_CORNER_KEEPOUT_ROUND on (0: none), each round also puts
temporary obstructions on the via layers along every edge of a hardened block's
obstruction that a marker names, where that edge lies inside the block's
outline (so not where the block's pins are), over the marker's widened guide
window: on each via layer next to a signal layer that the block obstructs,
a strip as wide as the larger pitch of the via layer's two routing layers.
On run 15 a second round with guides alone left net20498's via on the first
M3 track east of u_slice2's obstruction (206.901 um against the edge at
206.874), with its M2 enclosure 13 nm from the obstruction; a wider guide (8
gcells) did not move it. A via there always breaks the spacing to the
obstruction, so the strip bars no legal via, and wires that pass along the
first track without a via stay legal. The keep-outs are removed after each
round, so the written database has none. Tried from round 1 on run 14's ECO
database, they cleared every marker at the obstruction, but the rounds then
stood at 1 and 2 shorts on M2 just north of the corner among the nets routed
again; one keep-out round on run 15's corner database left net20498 shorted
there too. On routing layers (not only via layers) they also barred the nets
whose guides run up that gcell column, and the detailed route stood at 34
markers.

From round ECO_CORNER_REGUIDE_ROUND on (0: none), the nets at the markers
also lose all their guides and get one guide on every signal layer over the
bounding box of their pins, on the gcell grid, widened by
ECO_CORNER_REGUIDE_MARGIN gcells, and one on the pin layer below over each
pin's gcell, in place of the widened window round the marker. Outside the
window, net20498's old guides led it down into the corner's gcell row (M4
along 114.0 to 114.57 um from 208.62 um east), although both its pins lie
north of the slice; with its pins' box widened by 2 gcells (116.28 to
216.03 um by 115.14 to 119.70 um) and the via keep-outs, one round on run
15's corner database left no marker. The top takes both from round 3, after
run 15's two rounds.

Lines that start with 'corners:' or 'route:' are the stage's record.
"""

import os
import re
import shutil

from openroad import Design, Tech
import odb

BUILD = os.environ["BUILD"]
ROUNDS = int(os.environ["ECO_CORNER_ROUNDS"])
REPORT = BUILD + "/reports/5_4_corners_drc.rpt"
MARGIN = int(os.environ["ECO_CORNER_GUIDE_MARGIN"])
KEEPOUT_ROUND = int(os.environ["ECO_CORNER_KEEPOUT_ROUND"])
REGUIDE_ROUND = int(os.environ["ECO_CORNER_REGUIDE_ROUND"])
REGUIDE_MARGIN = int(os.environ["ECO_CORNER_REGUIDE_MARGIN"])

tech = Tech()
design = Design(tech)
design.evalTclString("set_thread_count %d" % int(os.environ["THREADS"]))
design.readDb(BUILD + "/5_3_eco.odb")
block = design.getBlock()
units = block.getDbUnitsPerMicron()
db_tech = tech.getDB().getTech()


def tcl(command):
    design.evalTclString(command)


def um(value):
    return "%.3f" % (value / units)


def markers(report):
    """Markers of a detailed route report: centre point (database units) and
    the signal nets named at each."""
    found = []
    count = 0
    with open(report) as lines:
        for line in lines:
            if re.match(r"^\s*violation type", line):
                count += 1
                found.append([None, {}, []])
            elif re.match(r"^\s*srcs:", line):
                for source in line.split(":", 1)[1].split():
                    if source.startswith("inst:") and found:
                        inst = block.findInst(source[5:].replace("\\", ""))
                        if inst is None:
                            raise SystemExit("corners: instance %s of %s is not in the design" % (source, report))
                        found[-1][2].append(inst)
                        continue
                    if not source.startswith("net:"):
                        continue
                    name = source[4:]
                    net = block.findNet(name) or block.findNet(name.replace("\\", ""))
                    if net is None:
                        raise SystemExit("corners: net %s of %s is not in the design" % (name, report))
                    if not net.isSpecial() and found:
                        found[-1][1][net.getName()] = net
            elif re.match(r"^\s*bbox\s*=", line):
                match = re.match(r"^\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\)\s*-\s*"
                                 r"\(\s*([-0-9.]+),\s*([-0-9.]+)\) on Layer \S+\s*$", line)
                if not match or not found or found[-1][0] is not None:
                    raise SystemExit("corners: unparsed marker line in %s: %s" % (report, line.strip()))
                x1, y1, x2, y2 = (float(v) for v in match.groups())
                found[-1][0] = (round((x1 + x2) / 2 * units), round((y1 + y2) / 2 * units))
    if any(point is None for point, nets, insts in found) or len(found) != count:
        raise SystemExit("corners: %d markers, not each with one box, in %s" % (count, report))
    return found


def window(points, margin):
    """Bounding box of the points on the gcell grid, widened by margin gcells."""
    grid = block.getGCellGrid()
    xs = sorted(grid.getGridX())
    ys = sorted(grid.getGridY())
    die = block.getDieArea()
    xs_end = xs + [die.xMax()]
    ys_end = ys + [die.yMax()]

    def index(origins, value):
        found = 0
        for i, origin in enumerate(origins):
            if origin <= value:
                found = i
        return found

    i1 = max(index(xs, min(x for x, y in points)) - margin, 0)
    i2 = min(index(xs, max(x for x, y in points)) + margin + 1, len(xs))
    j1 = max(index(ys, min(y for x, y in points)) - margin, 0)
    j2 = min(index(ys, max(y for x, y in points)) + margin + 1, len(ys))
    return (xs[i1], ys[j1], xs_end[i2], ys_end[j2])


def signal_layers(spec):
    """Routing layer names of a range such as M2-M7."""
    low, high = spec.split("-")
    levels = range(db_tech.findLayer(low).getRoutingLevel(), db_tech.findLayer(high).getRoutingLevel() + 1)
    return [db_tech.findRoutingLayer(level).getName() for level in levels]


def keepouts(box, insts, layers):
    """Temporary via obstructions along the edges of the blocks' obstructions in box.

    For each hardened block named at a marker and each of its obstruction
    shapes on a signal layer, each edge that lies inside the block's outline
    and meets box gets a strip on the via layers below and above that layer,
    as wide as the larger pitch of the via layer's routing layers, outside
    the edge, clipped to box along the edge and reaching that width past its
    ends. Returns the strips as (layer, x1, y1, x2, y2)."""
    created = []
    names = set(layer.getName() for layer in layers)
    for inst in insts:
        if not inst.getMaster().isBlock():
            continue
        outline = inst.getBBox()
        width = inst.getMaster().getWidth()
        height = inst.getMaster().getHeight()
        orient = inst.getOrient()
        if orient not in ("R0", "MX", "MY", "R180"):
            raise SystemExit("corners: %s has orientation %s, not handled" % (inst.getName(), orient))
        for shape in inst.getMaster().getObstructions():
            layer = shape.getTechLayer()
            if layer is None or layer.getName() not in names:
                continue
            xs = (shape.xMin(), shape.xMax())
            ys = (shape.yMin(), shape.yMax())
            if orient in ("MY", "R180"):
                xs = (width - xs[1], width - xs[0])
            if orient in ("MX", "R180"):
                ys = (height - ys[1], height - ys[0])
            r = odb.Rect(outline.xMin() + xs[0], outline.yMin() + ys[0], outline.xMin() + xs[1], outline.yMin() + ys[1])
            for cut in (layer.getLowerLayer(), layer.getUpperLayer()):
                if cut is None or cut.getType() != "CUT":
                    continue
                below, above = cut.getLowerLayer(), cut.getUpperLayer()
                if below is None or above is None or below.getName() not in names or above.getName() not in names:
                    continue
                pitch = max(below.getPitch(), above.getPitch())
                strips = []
                if r.xMax() < outline.xMax():
                    strips.append((r.xMax(), r.yMin() - pitch, r.xMax() + pitch, r.yMax() + pitch))
                if r.xMin() > outline.xMin():
                    strips.append((r.xMin() - pitch, r.yMin() - pitch, r.xMin(), r.yMax() + pitch))
                if r.yMax() < outline.yMax():
                    strips.append((r.xMin() - pitch, r.yMax(), r.xMax() + pitch, r.yMax() + pitch))
                if r.yMin() > outline.yMin():
                    strips.append((r.xMin() - pitch, r.yMin() - pitch, r.xMax() + pitch, r.yMin()))
                for x1, y1, x2, y2 in strips:
                    x1, y1 = max(x1, box[0]), max(y1, box[1])
                    x2, y2 = min(x2, box[2]), min(y2, box[3])
                    if x1 < x2 and y1 < y2:
                        created.append((cut.getName(), x1, y1, x2, y2))
    return created


tcl("set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)")
violations = 0
if ROUNDS > 0:
    source = BUILD + "/reports/5_3_eco_drc.rpt"
    if not os.path.exists(source):
        # an ECO stage that routed nothing leaves no report; the route's is the last
        source = BUILD + "/reports/5_route_drc.rpt"
    shutil.copyfile(source, REPORT)
    violations = len(markers(REPORT))
    print("route: %d violations before the corner rounds" % violations, flush=True)
else:
    print("corners: no rounds, the database is written as read")

layers = [db_tech.findLayer(name) for name in signal_layers(os.environ["SIGNAL_LAYERS"])]
for round_ in range(1, ROUNDS + 1):
    if violations == 0:
        break
    shutil.copyfile(REPORT, BUILD + "/reports/5_4_corners_drc_before_round%d.rpt" % round_)
    boxes = {}
    nets = {}
    strips = set()
    for point, named, insts in markers(REPORT):
        box = window([point], MARGIN)
        if 0 < KEEPOUT_ROUND <= round_:
            strips.update(keepouts(box, insts, layers))
        for name, net in named.items():
            nets[name] = net
            boxes.setdefault(name, set()).add(box)
    print("corners: round %d, %d markers, %d nets: %s" % (round_, violations, len(nets), " ".join(sorted(nets))))
    for name in sorted(nets):
        net = nets[name]
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
        if 0 < REGUIDE_ROUND <= round_:
            pins = []
            for iterm in net.getITerms():
                ok, x, y = iterm.getAvgXY()
                if not ok:
                    raise SystemExit("corners: pin %s of %s has no shape" % (iterm.getMTerm().getName(), name))
                pins.append((x, y))
            for bterm in net.getBTerms():
                ok, x, y = bterm.getFirstPinLocation()
                if not ok:
                    raise SystemExit("corners: port %s of %s has no pin" % (bterm.getName(), name))
                pins.append((x, y))
            for guide in list(net.getGuides()):
                odb.dbGuide.destroy(guide)
            band = window(pins, REGUIDE_MARGIN)
            print("corners: round %d, %s: guides replaced by (%s, %s) to (%s, %s)"
                  % (round_, name, um(band[0]), um(band[1]), um(band[2]), um(band[3])))
            for layer in layers:
                odb.dbGuide.create(net, layer, layer, odb.Rect(*band), False)
            pin_layer = db_tech.findRoutingLayer(layers[0].getRoutingLevel() - 1)
            for pin in pins:
                odb.dbGuide.create(net, pin_layer, pin_layer, odb.Rect(*window([pin], 0)), False)
            continue
        for box in sorted(boxes[name]):
            print("corners: round %d, %s: guides added from (%s, %s) to (%s, %s)"
                  % (round_, name, um(box[0]), um(box[1]), um(box[2]), um(box[3])))
            for layer in layers:
                odb.dbGuide.create(net, layer, layer, odb.Rect(*box), False)
    print("corners: round %d, guides on %s" % (round_, ", ".join(layer.getName() for layer in layers)), flush=True)
    merged = []
    for strip in sorted(strips):
        last = merged[-1] if merged else None
        if last and last[0] == strip[0] and last[1] == strip[1] and last[3] == strip[3] and strip[2] <= last[4]:
            merged[-1] = last[:4] + (max(last[4], strip[4]),)
        else:
            merged.append(strip)
    blocked = []
    for name, x1, y1, x2, y2 in merged:
        blocked.append(odb.dbObstruction_create(block, db_tech.findLayer(name), x1, y1, x2, y2))
        print("corners: round %d, keep-out on %s from (%s, %s) to (%s, %s)"
              % (round_, name, um(x1), um(y1), um(x2), um(y2)), flush=True)
    tcl("detailed_route -output_drc %s -droute_end_iter %s -save_guide_updates -verbose 1"
        % (REPORT, os.environ["ECO_DRT_END_ITERATION"]))
    violations = len(markers(REPORT))
    print("route: %d violations after corner round %d" % (violations, round_), flush=True)
    for obstruction in blocked:
        odb.dbObstruction_destroy(obstruction)

if ROUNDS > 0:
    tcl("check_antennas -report_file %s/reports/5_4_corners_antenna.rpt" % BUILD)
    tcl('puts "antenna: [ant::antenna_violation_count] nets"')
design.writeDb(BUILD + "/5_4_corners.odb")
