"""Route repair at markers that the ECO's detailed route leaves, with widened guides.

Usage: openroad -python -exit flow/py/corners.py
(environment: BUILD, THREADS, SIGNAL_LAYERS, CLOCK_LAYERS,
ECO_DRT_END_ITERATION, ECO_CORNER_ROUNDS, ECO_CORNER_GUIDE_MARGIN)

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
                found.append([None, {}])
            elif re.match(r"^\s*srcs:", line):
                for source in line.split(":", 1)[1].split():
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
    if any(point is None for point, nets in found) or len(found) != count:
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
    for point, named in markers(REPORT):
        box = window([point], MARGIN)
        for name, net in named.items():
            nets[name] = net
            boxes.setdefault(name, set()).add(box)
    print("corners: round %d, %d markers, %d nets: %s" % (round_, violations, len(nets), " ".join(sorted(nets))))
    for name in sorted(nets):
        net = nets[name]
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
        for box in sorted(boxes[name]):
            print("corners: round %d, %s: guides added from (%s, %s) to (%s, %s)"
                  % (round_, name, um(box[0]), um(box[1]), um(box[2]), um(box[3])))
            for layer in layers:
                odb.dbGuide.create(net, layer, layer, odb.Rect(*box), False)
    print("corners: round %d, guides on %s" % (round_, ", ".join(layer.getName() for layer in layers)), flush=True)
    tcl("detailed_route -output_drc %s -droute_end_iter %s -save_guide_updates -verbose 1"
        % (REPORT, os.environ["ECO_DRT_END_ITERATION"]))
    violations = len(markers(REPORT))
    print("route: %d violations after corner round %d" % (violations, round_), flush=True)

if ROUNDS > 0:
    tcl("check_antennas -report_file %s/reports/5_4_corners_antenna.rpt" % BUILD)
    tcl('puts "antenna: [ant::antenna_violation_count] nets"')
design.writeDb(BUILD + "/5_4_corners.odb")
