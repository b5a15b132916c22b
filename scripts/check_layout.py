"""Hold a finished level to the layout targets that the sign-off command does not measure.

Usage: openroad -python -exit scripts/check_layout.py DATABASE SETTINGS [--pins TABLE]
       [--report FILE] [--write-pins FILE]
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "py"))

import odb  # noqa: E402

import settings  # noqa: E402
from odbfile import load, microns  # noqa: E402

# targets of the specification, which the settings may tighten but never loosen
SLVT_MAX_PCT = 25.0
CHANNEL_MAX_UM = 12.0
TOP_ASPECT = 2.0
ASPECT_TOLERANCE = 0.05

# Block corners of the top step up by the row height times eight (2.16 um),
# so the spine is its planned height rounded up to that step.
BLOCK_STEP_Y = 2.16

EDGES = ("north", "south", "east", "west")
SLVT = re.compile(r"_ASAP7_75t_SL$")
FILL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
EPSILON = 1e-6


class Report:
    def __init__(self):
        self.rows = []

    def add(self, name, passed, measured, limit):
        status = "N/A" if passed is None else ("PASS" if passed else "FAIL")
        self.rows.append((status, name, measured, limit))
        print(f"{status:<5} {name:<12} {measured}" + (f", limit {limit}" if limit else ""), flush=True)

    def failed(self):
        return sum(1 for row in self.rows if row[0] == "FAIL")

    def write(self, path, database, settings_path):
        widths = [max(len(row[column]) for row in self.rows + [("result", "check", "measured", "limit")])
                  for column in range(4)]
        with open(path, "w") as handle:
            handle.write(f"layout checks of {database} against {settings_path}\n\n")
            for status, name, measured, limit in [("result", "check", "measured", "limit")] + self.rows:
                line = f"{name:<{widths[1]}}  {status:<{widths[0]}}  {measured:<{widths[2]}}  {limit}"
                handle.write(line.rstrip() + "\n")
            handle.write(f"\n{self.summary()}\n")

    def summary(self):
        failed = self.failed()
        return f"{failed} of {len(self.rows)} checks failed" if failed else f"all {len(self.rows)} checks passed"


def kind(master):
    name = master.getName()
    if master.isBlock():
        return "block"
    if master.getType() == "CORE_SPACER" or FILL.match(name):
        return "fill"
    if master.getType() == "CORE_WELLTAP" or master.getType().startswith("ENDCAP") or TAP.match(name):
        return "tap"
    return "cell"


def area(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def limit_of(values, name, ceiling):
    """The settings' figure, held to the specification's."""
    setting = settings.number(values, name)
    return ceiling if setting is None else min(setting, ceiling)


def check_slvt(block, values, report):
    cells = [inst for inst in block.getInsts() if kind(inst.getMaster()) == "cell"]
    if not cells:
        raise ValueError("no standard cells in the database")
    slvt = sum(1 for inst in cells if SLVT.search(inst.getMaster().getName()))
    share = 100.0 * slvt / len(cells)
    limit = limit_of(values, "SLVT_MAX_PCT", SLVT_MAX_PCT)
    report.add("slvt", share <= limit, f"{share:.2f}% ({slvt:,} of {len(cells):,} cells)", f"{limit:g}%")


def check_utilization(block, values, report):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if kind(master) == "block":
            macros += area(block, master)
        elif kind(master) != "fill":
            cells += area(block, master)
    now = 100.0 * (cells + macros) / core_area
    limit = settings.number(values, "UTILIZATION_MAX")
    if limit is None:
        raise ValueError("UTILIZATION_MAX is not set")

    # The floorplan stage stores the area that sized the core. A database
    # without it cannot show its starting point, so that fails as well.
    start_cells = odb.dbDoubleProperty_find(block, "floorplan_cell_area_um2")
    start_macros = odb.dbDoubleProperty_find(block, "floorplan_macro_area_um2")
    measured = f"{now:.1f}% of {core_area:,.0f} um2"
    if start_cells is None or start_macros is None:
        report.add("utilization", False, measured + ", starting utilization not recorded", f"{limit:g}%")
        return
    start = 100.0 * (start_cells.getValue() + start_macros.getValue()) / core_area
    report.add("utilization", now <= limit, measured + f", starting {start:.1f}%", f"{limit:g}%")


def check_aspect(block, values, report):
    die = block.getDieArea()
    width = microns(block, die.dx())
    height = microns(block, die.dy())
    ratio = width / height

    # Partition outlines follow their ASPECT_RATIO setting (height over
    # width), and the top follows the specification's two to one.
    setting = settings.number(values, "ASPECT_RATIO")
    if setting:
        target = 1.0 / setting
    elif values.get("SYNTH_BLACKBOXES", "").split():
        target = TOP_ASPECT
    else:
        raise ValueError("no ASPECT_RATIO for a level without partitions")
    low = target * (1 - ASPECT_TOLERANCE)
    high = target * (1 + ASPECT_TOLERANCE)
    report.add("aspect", low <= ratio <= high,
               f"die {width:.3f} x {height:.3f} um, {width * height:,.0f} um2, width over height {ratio:.3f}",
               f"{low:.3f} to {high:.3f}")


def box_um(block, box):
    return tuple(microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b) > EPSILON


def facing(box, side, obstacles, core):
    """Distance from one side of a box to the nearest obstacle facing it, or to the core edge."""
    x0, y0, x1, y1 = box
    nearest = None
    for name, (a0, b0, a1, b1) in obstacles:
        if (a0, b0, a1, b1) == box:
            continue
        if side in ("east", "west") and overlap(y0, y1, b0, b1):
            distance = a0 - x1 if side == "east" else x0 - a1
        elif side in ("north", "south") and overlap(x0, x1, a0, a1):
            distance = b0 - y1 if side == "north" else y0 - b1
        else:
            continue
        if distance > -EPSILON and (nearest is None or distance < nearest[1]):
            nearest = (name, distance)
    if nearest is None:
        edge = {"east": core[2] - x1, "west": x0 - core[0], "north": core[3] - y1, "south": y0 - core[1]}[side]
        nearest = (f"{side} core edge", edge)
    return nearest


def rows_of(blocks):
    """Blocks grouped into rows of overlapping height, from south to north."""
    rows = []
    for name, box in sorted(blocks.items(), key=lambda item: item[1][1]):
        for row in rows:
            if any(overlap(box[1], box[3], other[1], other[3]) for other in row.values()):
                row[name] = box
                break
        else:
            rows.append({name: box})
    return rows


def overlapping(blocks):
    names = sorted(blocks)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = blocks[first], blocks[second]
            if overlap(a[0], a[2], b[0], b[2]) and overlap(a[1], a[3], b[1], b[3]):
                yield first, second


def partition_boxes(block, values):
    masters = set(values.get("SYNTH_BLACKBOXES", "").split())
    blocks = {inst.getName(): box_um(block, inst.getBBox()) for inst in block.getInsts()
              if inst.getMaster().getName() in masters}
    return masters, blocks


def check_channels(block, values, report):
    masters, blocks = partition_boxes(block, values)
    if not masters:
        report.add("channels", None, "no partition blocks at this level", "")
        report.add("spine", None, "no partition blocks at this level", "")
        return
    if not blocks:
        raise ValueError(f"no instance of {' '.join(sorted(masters))}")
    rows = rows_of(blocks)
    if len(rows) != 2:
        raise ValueError(f"{len(rows)} rows of partitions, not two")
    core = box_um(block, block.getCoreArea())

    # spine between the rows, full width
    south_top = max(box[3] for box in rows[0].values())
    north_bottom = min(box[1] for box in rows[1].values())
    spine = north_bottom - south_top
    figure = settings.number(values, "TOP_SPINE")
    if figure is None:
        raise ValueError("TOP_SPINE is not set")

    # Every side of every block faces another block, the spine or the core
    # edge. The regions of the top's own logic are not channels: the west
    # and east regions at the core edge, the attribute strip above the cache
    # partition, and the south centre, a gap in one row under a block of
    # the other row.
    obstacles = list(blocks.items()) + [("spine", (core[0], south_top, core[2], north_bottom))]
    channels = {}
    regions = {}
    faults = [f"{first} overlaps {second}" for first, second in overlapping(blocks)]
    faults.extend(f"{name} leaves the core" for name, box in blocks.items()
                  if box[0] < core[0] - EPSILON or box[1] < core[1] - EPSILON
                  or box[2] > core[2] + EPSILON or box[3] > core[3] + EPSILON)
    for name, box in blocks.items():
        row = rows[0] if name in rows[0] else rows[1]
        other_row = rows[1] if row is rows[0] else rows[0]
        for side in EDGES:
            neighbour, width = facing(box, side, obstacles, core)
            if neighbour in ("west core edge", "east core edge"):
                regions.setdefault(neighbour.split()[0] + " region", []).append(width)
                continue
            if neighbour == "north core edge" and name == "u_cache":
                regions.setdefault("attribute strip", []).append(width)
                continue
            if neighbour in blocks and side in ("east", "west"):
                low, high = (box[2], blocks[neighbour][0]) if side == "east" else (blocks[neighbour][2], box[0])
                if any(other[0] >= low - EPSILON and other[2] <= high + EPSILON for other in other_row.values()):
                    regions.setdefault("south centre" if row is rows[0] else "north centre", []).append(width)
                    continue
            key = tuple(sorted((name, neighbour)))
            channels[key] = width
    widest = max(channels.items(), key=lambda item: item[1])
    listed = []
    for name, widths in sorted(regions.items()):
        span = f"{min(widths):.3f}"
        if max(widths) - min(widths) > EPSILON:
            span += f" to {max(widths):.3f}"
        listed.append(f"{name} {span}")
    measured = (f"{len(channels)} plain channels, widest {widest[1]:.3f} um between {widest[0][0]} and "
                f"{widest[0][1]}; regions {', '.join(listed)} um")
    if faults:
        measured += f"; {len(faults)} faults (first: {faults[0]})"
    report.add("channels", widest[1] <= CHANNEL_MAX_UM + EPSILON and not faults, measured, f"{CHANNEL_MAX_UM:g} um")
    report.add("spine", figure - EPSILON <= spine < figure + BLOCK_STEP_Y - EPSILON,
               f"{spine:.3f} um from y {south_top:.3f} to {north_bottom:.3f}",
               f"{figure:g} to {figure + BLOCK_STEP_Y:g} um")


def read_pin_table(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle.read().splitlines(), 1):
            if not line or line.startswith("#") or line.startswith("pin\t"):
                continue
            fields = line.split("\t")
            if len(fields) != 5 or fields[1] not in EDGES or fields[3] not in ("start", "centre", "end"):
                raise ValueError(f"{path} line {number} cannot be read: {line!r}")
            rows.append((fields[0], fields[1], fields[2], fields[3], float(fields[4])))
    if not rows:
        raise ValueError(f"{path} has no pins")
    return rows


def measured_pins(block):
    """Edge, layer and centre along the edge of every signal pin, from the edge's west or south end."""
    die = box_um(block, block.getDieArea())
    pins = {}
    faults = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            faults.append(f"{bterm.getName()} has no pin")
            continue
        x0 = microns(block, min(box.xMin() for box in boxes))
        y0 = microns(block, min(box.yMin() for box in boxes))
        x1 = microns(block, max(box.xMax() for box in boxes))
        y1 = microns(block, max(box.yMax() for box in boxes))
        edges = [edge for edge, on in (("north", abs(y1 - die[3]) < EPSILON), ("south", abs(y0 - die[1]) < EPSILON),
                                       ("east", abs(x1 - die[2]) < EPSILON), ("west", abs(x0 - die[0]) < EPSILON))
                 if on]
        if len(edges) != 1:
            faults.append(f"{bterm.getName()} lies on {' and '.join(edges) or 'no'} edge")
            continue
        edge = edges[0]
        position = (x0 + x1) / 2 - die[0] if edge in ("north", "south") else (y0 + y1) / 2 - die[1]
        layers = sorted({box.getTechLayer().getName() for box in boxes})
        pins[bterm.getName()] = (edge, " ".join(layers), position)
    return pins, faults


def expected_position(row, die):
    _, edge, _, anchor, offset = row
    length = die[2] - die[0] if edge in ("north", "south") else die[3] - die[1]
    if anchor == "start":
        return offset
    if anchor == "end":
        return length + offset
    return length / 2 + offset


def check_pins(block, table_path, pins, faults, report):
    table = read_pin_table(table_path)
    die = box_um(block, block.getDieArea())
    faults = list(faults)
    listed = {row[0] for row in table}
    faults.extend(f"{name} is not in the table" for name in sorted(set(pins) - listed))
    shift = 0.0
    for edge in EDGES:
        rows = sorted((row for row in table if row[1] == edge), key=lambda row: expected_position(row, die))
        previous = None
        for row in rows:
            name, _, layer, _, _ = row
            if name not in pins:
                if not any(fault.startswith(name + " ") for fault in faults):
                    faults.append(f"{name} is in the table but has no pin")
                continue
            pin_edge, pin_layer, position = pins[name]
            if pin_edge != edge:
                faults.append(f"{name} is on the {pin_edge} edge, not {edge}")
                continue
            if pin_layer != layer:
                faults.append(f"{name} is on {pin_layer}, not {layer}")
            shift = max(shift, abs(position - expected_position(row, die)))
            if previous is not None and position <= previous[1] + EPSILON:
                faults.append(f"{name} lies at {position:.3f} um, not after {previous[0]} at {previous[1]:.3f} um "
                              f"on the {edge} edge")
            previous = (name, position)
    measured = f"{len(pins):,} signal pins, {len(faults)} faults"
    if faults:
        measured += f" (first: {faults[0]})"
    else:
        measured += f", largest shift from the table {shift:.3f} um"
    report.add("pins", not faults, measured, f"edge and order of {table_path}")


def write_pins(pins, database, path):
    order = sorted(pins.items(), key=lambda item: (EDGES.index(item[1][0]), item[1][2]))
    with open(path, "w") as handle:
        handle.write(f"# measured by scripts/check_layout.py from {database}, generated file\n")
        handle.write("pin\tedge\tlayer\tanchor\toffset_um\n")
        for name, (edge, layer, position) in order:
            handle.write(f"{name}\t{edge}\t{layer}\tstart\t{position:.3f}\n")
    print(f"pin order of {len(order):,} pins written to {path}")


def run(name, check, report, *arguments):
    try:
        check(*arguments)
    except Exception as error:  # a check that cannot measure fails
        report.add(name, False, f"not measured ({type(error).__name__}: {error})", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("settings")
    parser.add_argument("--pins")
    parser.add_argument("--report")
    parser.add_argument("--write-pins")
    arguments = parser.parse_args()

    values = settings.read(arguments.settings)
    if not os.path.isfile(arguments.database):
        raise SystemExit(f"layout checks: {arguments.database} does not exist")
    design = load(arguments.database)
    block = design.getBlock()
    print(f"layout checks of {arguments.database} against {arguments.settings}")

    report = Report()
    run("slvt", check_slvt, report, block, values, report)
    run("utilization", check_utilization, report, block, values, report)
    run("channels", check_channels, report, block, values, report)
    if not any(row[1] == "spine" for row in report.rows):
        report.add("spine", False, "not measured (the channel check stopped)", "")
    run("aspect", check_aspect, report, block, values, report)
    table = arguments.pins or values.get("PIN_TABLE")
    try:
        pins, faults = measured_pins(block)
    except Exception as error:
        pins = None
        report.add("pins", False, f"not measured ({type(error).__name__}: {error})", "")
    if pins is not None and table:
        run("pins", check_pins, report, block, table, pins, faults, report)
    elif pins is not None:
        report.add("pins", False, "no pin table given", "")
    print(report.summary())

    if arguments.write_pins and pins is not None:
        write_pins(pins, arguments.database, arguments.write_pins)
    if arguments.report:
        report.write(arguments.report, arguments.database, arguments.settings)
    sys.exit(1 if report.failed() else 0)


if __name__ == "__main__":
    main()
