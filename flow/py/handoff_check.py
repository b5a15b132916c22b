#!/usr/bin/env python3
"""Read every view of the hand-off back once and hold it to the database, the GDS and flat timing.

Usage: python3 flow/py/handoff_check.py --handoff DIR --build BUILD --libs-slow ... --libs-typical ...
       --libs-fast ... --lyt LYT [--report FILE]
"""

import argparse
import json
import math
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import handoff_sdc  # noqa: E402

TOP = "psu_top"
PARTITIONS = {"psu_slice": ["u_slice0", "u_slice1", "u_slice2", "u_slice3"], "psu_cache": ["u_cache"]}
LEVELS = [*PARTITIONS, TOP]
CORNERS = ["slow", "typical", "fast"]
MODES = ["func", "shift"]
EPSILON = 0.0011

# The partitions' views are compared with flat timing at every corner, pin by
# pin. A view may read up to 30 ps less slack than flat timing, about 5% of
# the longest arcs (600 ps from the partition's clock pin), and at most 10 ps
# more, which covers the load tables of the output arcs, since an optimistic
# view would hide a miss at the top.
PESSIMISM_PS = 30.0
OPTIMISM_PS = 10.0

REPO = Path(__file__).resolve().parents[2]


class Failed(Exception):
    pass


class Broken(Exception):
    pass


# reading

def parse_lef(path):
    """Macro name, size, origin and pins of an abstract LEF; any other statement fails."""
    text = Path(path).read_text()
    macro = None
    pins = {}
    pin = None
    layer = None
    section = None
    for count, raw in enumerate(text.splitlines(), 1):
        words = raw.replace(";", " ; ").split()
        if not words:
            continue
        where = f"{path} line {count}"
        key = words[0]
        if section == "units":
            if key == "END" and words[1:2] == ["UNITS"]:
                section = None
            elif key != "DATABASE":
                raise Failed(f"{where}: unparsed line {raw.strip()!r}")
            continue
        if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and macro is None:
            continue
        if key == "UNITS":
            section = "units"
            continue
        if key == "MACRO":
            if macro is not None:
                raise Failed(f"{where}: a second MACRO")
            macro = {"name": words[1], "size": None, "origin": (0.0, 0.0), "class": None}
            continue
        if macro is None:
            if key == "END" and words[1:2] == ["LIBRARY"]:
                continue
            raise Failed(f"{where}: unparsed line {raw.strip()!r}")
        if section == "pin":
            if key == "DIRECTION":
                pin["direction"] = words[1]
            elif key == "USE":
                pin["use"] = words[1]
            elif key == "SHAPE":
                pass
            elif key == "PORT":
                layer = None
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT" and layer:
                pin["rects"].append([layer] + [float(value) for value in words[1:5]])
            elif key == "END" and len(words) == 1:
                layer = None
            elif key == "END" and words[1] == pin["name"]:
                section = None
            else:
                raise Failed(f"{where}: unparsed line {raw.strip()!r}")
            continue
        if section == "obs":
            if key == "END" and len(words) == 1:
                section = None
            elif key not in ("LAYER", "RECT"):
                raise Failed(f"{where}: unparsed line {raw.strip()!r}")
            continue
        if key == "FOREIGN":
            macro["foreign"] = words[1]
        elif key == "CLASS":
            macro["class"] = words[1]
        elif key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "ORIGIN":
            macro["origin"] = (float(words[1]), float(words[2]))
        elif key in ("SYMMETRY", "SITE"):
            pass
        elif key == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "rects": []}
            if pin["name"] in pins:
                raise Failed(f"{where}: pin {pin['name']} twice")
            pins[pin["name"]] = pin
            section = "pin"
        elif key == "OBS":
            section = "obs"
        elif key == "END" and words[1:2] == [macro["name"]]:
            section = "done"
        elif key == "END" and words[1:2] == ["LIBRARY"]:
            pass
        else:
            raise Failed(f"{where}: unparsed line {raw.strip()!r}")
    if macro is None or macro["size"] is None or section != "done":
        raise Failed(f"{path}: no complete MACRO with a SIZE")
    macro["pins"] = pins
    return macro


def read_rows(path, shapes):
    """Tab-separated rows whose first field is a key of shapes, with that many fields after it."""
    rows = {key: [] for key in shapes}
    for count, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] not in shapes or len(fields) - 1 != shapes[fields[0]]:
            raise Failed(f"{path} line {count}: unparsed line {line!r}")
        rows[fields[0]].append(fields[1:])
    return rows


def finite(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) and abs(value) < 1e30 else None


def same_box(a, b):
    return a[0] == b[0] and all(abs(x - y) <= EPSILON for x, y in zip(a[1:], b[1:]))


def inside(point, box):
    x, y = point
    return box[1] - EPSILON <= x <= box[3] + EPSILON and box[2] - EPSILON <= y <= box[4] + EPSILON


def matched(boxes, others):
    """Boxes of the first list with no equal box in the second."""
    left = list(others)
    missing = []
    for box in boxes:
        for index, other in enumerate(left):
            if same_box(box, other):
                del left[index]
                break
        else:
            missing.append(box)
    return missing, left


# checks: each returns a line of figures or raises Failed

def check_files(folder, level):
    names = [f"{level}.{kind}" for kind in ("gds", "lef", "v", "spef")]
    names += [f"{level}_{corner}{kind}.lib" for corner in CORNERS for kind in ("", "_hold")]
    names += [f"{level}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
    names += [f"{level}_pins.tsv", f"{level}_pins_summary.txt"]
    missing = [name for name in names if not (folder / name).is_file() or (folder / name).stat().st_size == 0]
    if missing:
        raise Failed(f"{len(missing)} files missing or empty in {folder}: {', '.join(missing)}")
    return f"{len(names)} files"


def check_lef_gds(lef, gds, level):
    if gds["tops"] != [level]:
        raise Failed(f"GDS top cells {gds['tops']}, expected [{level}]")
    width, height = lef["size"]
    ox, oy = lef["origin"]
    outline = ["DIEAREA", -ox, -oy, width - ox, height - oy]
    if len(gds["outline"]) != 1 or not same_box(outline, gds["outline"][0]):
        raise Failed(f"LEF size {width} x {height} um, GDS outline {gds['outline']}")
    box = gds["bbox"]
    if (box[0] < -ox - EPSILON or box[1] < -oy - EPSILON or box[2] > width - ox + EPSILON
            or box[3] > height - oy + EPSILON):
        raise Failed(f"GDS shapes reach {box}, outside the LEF outline {outline[1:]}")

    faults = []
    labels = {}
    for layer, text, x, y in gds["labels"]:
        labels.setdefault(text, []).append((layer, x, y))
    extra = sorted(set(labels) - set(lef["pins"]))
    if extra:
        faults.append(f"{len(extra)} GDS labels name no LEF pin, first {extra[0]}")
    rects = []
    for name, pin in lef["pins"].items():
        rects += pin["rects"]
        found = [label for label in labels.get(name, [])
                 if any(rect[0] == label[0] and inside(label[1:], rect) for rect in pin["rects"])]
        if not found:
            faults.append(f"pin {name} has no GDS label on its LEF shapes")
    missing, extra_shapes = matched(rects, [[layer, *coords] for layer, *coords in gds["pins"]])
    if missing:
        faults.append(f"{len(missing)} LEF pin shapes missing from the GDS, first {missing[0]}")
    if extra_shapes:
        faults.append(f"{len(extra_shapes)} GDS pin shapes not in the LEF, first {extra_shapes[0]}")
    if faults:
        raise Failed(f"{len(faults)} faults, first: {faults[0]}")
    return f"{width} x {height} um, {len(lef['pins'])} pins and {len(rects)} pin shapes as in the GDS"


def compare_pins(lef_pins, other_pins, what):
    faults = []
    names = set(lef_pins)
    others = set(other_pins)
    if names != others:
        only = sorted(names ^ others)
        faults.append(f"{len(only)} pins in one of LEF and {what} only, first {only[0]}")
    for name in sorted(names & others):
        pin, other = lef_pins[name], other_pins[name]
        if (pin["direction"] or "").upper() != other["direction"].upper():
            faults.append(f"{name} is {pin['direction']} in the LEF, {other['direction']} in {what}")
        missing, extra = matched(pin["rects"], other["boxes"])
        if missing or extra:
            faults.append(f"{name} shapes differ from {what}: {missing[:1] or extra[:1]}")
    return faults


def check_lef_db(lef, database):
    die = database["die"]
    width, height = lef["size"]
    if abs(die[2] - die[0] - width) > EPSILON or abs(die[3] - die[1] - height) > EPSILON:
        raise Failed(f"LEF size {width} x {height} um, database die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
    if database["name"] != lef["name"]:
        raise Failed(f"LEF macro {lef['name']}, database block {database['name']}")
    shifted = {name: dict(pin, boxes=[[box[0], box[1] - die[0], box[2] - die[1], box[3] - die[0], box[4] - die[1]]
                                      for box in pin["boxes"]])
               for name, pin in database["pins"].items()}
    faults = compare_pins(lef["pins"], shifted, "the database")
    if faults:
        raise Failed(f"{len(faults)} faults, first: {faults[0]}")
    return f"{width} x {height} um and {len(lef['pins'])} pins as in the database"


def check_macro(lef, top_database):
    master = top_database["macros"].get(lef["name"])
    if master is None:
        raise Failed(f"the top's database places no {lef['name']}")
    width, height = lef["size"]
    if abs(master["size"][0] - width) > EPSILON or abs(master["size"][1] - height) > EPSILON:
        raise Failed(f"LEF size {width} x {height} um, the top placed {master['size'][0]} x {master['size'][1]} um")
    faults = compare_pins(lef["pins"], master["pins"], "the top's abstract")
    if faults:
        raise Failed(f"{len(faults)} faults, first: {faults[0]}")
    return f"size and {len(lef['pins'])} pins as the abstract that the top placed"


def check_pin_table(path, summary_path, lef):
    lines = [line for line in Path(path).read_text().splitlines() if line and not line.startswith("#")]
    if not lines or lines[0] != "pin\tdirection\tside\tlayer\torder\toffset_um\tx_um\ty_um":
        raise Failed(f"{path}: no heading")
    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    faults = []
    rows = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 8 or fields[2] not in ("north", "south", "east", "west"):
            raise Failed(f"{path}: unparsed line {line!r}")
        name, direction, side, layer, order, offset, x, y = fields
        rows[name] = (side, int(order), float(offset))
        pin = signals.get(name)
        if pin is None:
            faults.append(f"{name} is no signal pin of the LEF")
        elif not any(rect[0] == layer and inside((float(x), float(y)), rect) for rect in pin["rects"]):
            faults.append(f"{name} at {x}, {y} on {layer} is not on its LEF shape")
        elif direction.upper() != (pin["direction"] or "").upper():
            faults.append(f"{name} is {direction} in the table, {pin['direction']} in the LEF")
    missing = sorted(set(signals) - set(rows))
    if missing:
        faults.append(f"{len(missing)} LEF signal pins not in the table, first {missing[0]}")
    summary = Path(summary_path).read_text()
    for side in ("north", "south", "east", "west"):
        on_side = sorted((row for row in rows.values() if row[0] == side), key=lambda row: row[2])
        if [row[1] for row in on_side] != list(range(1, len(on_side) + 1)):
            faults.append(f"the {side} side's order does not follow the offsets")
        if not re.search(rf"^{side}\s+{len(on_side)}\s", summary, re.M):
            faults.append(f"the summary does not give {len(on_side)} pins on the {side} side")
    if faults:
        raise Failed(f"{len(faults)} faults, first: {faults[0]}")
    return f"{len(rows)} pins on their LEF shapes, order and summary consistent"


def check_liberty(session, level, corner, text, supplies=()):
    rows = session["rows"]
    if rows["complete"] != [["1"]]:
        raise Failed(f"the {corner} session did not complete")
    if rows["library"] != [[f"{level}_{corner}"]]:
        raise Failed(f"library {rows['library']}, expected {level}_{corner}")
    if [row[0] for row in rows["cell"]] != [level]:
        raise Failed(f"cells {[row[0] for row in rows['cell']]}, expected [{level}]")
    pins = {name: direction for name, direction in rows["lib_pin"]}
    ports = {name: direction for name, direction in rows["port"]}
    if not ports:
        raise Failed("the netlist has no port")
    faults = [f"port {name} is no pin of the view" for name in sorted(set(ports) - set(pins))]
    if rows["hold_library"] != [[f"{level}_{corner}_hold"]]:
        faults.append(f"hold view library {rows['hold_library']}, expected {level}_{corner}_hold")
    hold_pins = {name: direction for name, direction in rows["hold_pin"]}
    if hold_pins != pins:
        differ = sorted(set(hold_pins.items()) ^ set(pins.items()))
        faults.append(f"{len(differ)} pins differ between the view and its hold view, first {differ[0][0]}")
    faults += [f"pin {name} of the view is no port" for name in sorted(set(pins) - set(ports) - set(supplies))]
    faults += [f"{name} is {ports[name]} in the netlist, {pins[name]} in the view"
               for name in sorted(set(ports) & set(pins)) if ports[name] != pins[name]]
    inputs = len(re.findall(r"direction\s*:\s*input\s*;", text))
    limits = len(re.findall(r"max_transition\s*:", text))
    if inputs == 0 or inputs != limits:
        faults.append(f"{limits} max_transition limits for {inputs} input pins")
    faults += session["problems"]
    if faults:
        raise Failed(f"{len(faults)} faults, first: {faults[0]}")
    return (f"{len(ports)} ports, each a pin of {level}_{corner} (and {len(set(pins) - set(ports))} supply pins), "
            f"{len(rows['sdc'])} SDC files read")


def mean_delay(text):
    values = []
    for table in re.findall(r"cell_(?:rise|fall)\s*\(\s*\w+\s*\)\s*\{(.*?)\}", text, re.S):
        for row in re.findall(r'"([^"]*)"', table.split("values", 1)[-1]):
            values += [float(value) for value in row.replace(",", " ").split()]
    return sum(values) / len(values) if values else None


def check_corner_order(texts):
    means = {corner: mean_delay(text) for corner, text in texts.items()}
    if any(value is None for value in means.values()):
        raise Failed(f"a view has no delay table: {means}")
    figures = ", ".join(f"{corner} {means[corner]:.1f} ps" for corner in CORNERS)
    if not means["slow"] > means["typical"] > means["fast"]:
        raise Failed(f"mean arc delay not falling from slow to fast: {figures}")
    return f"mean arc delay {figures}"


def check_sdc(path, project_table, handoff_table):
    text = Path(path).read_text()
    commands = "\n".join(line.split(";#")[0] for line in text.splitlines() if not line.lstrip().startswith("#"))
    for pattern, what in ((r"^\s*source\b", "sources a file"),
                          (r"at_mean_arrival|mean_clock_arrival", "calls the sign-off procedures"),
                          (r"\$", "has a variable")):
        if re.search(pattern, commands, re.M):
            raise Failed(f"{path} {what}")
    if not re.search(r"^create_clock ", text, re.M) or not re.search(r"^set_input_delay ", text, re.M):
        raise Failed(f"{path} has no clock or no input delay")
    for table in (project_table, handoff_table):
        if not Path(table).is_file():
            raise Failed(f"{table} is missing")
    if not handoff_sdc.compare(str(project_table), str(handoff_table)):
        raise Failed(f"port slacks differ from the project SDC's ({project_table})")
    return "stands alone, port slacks equal to the project SDC's"


def check_flat(rows, problems, corner, warnings=0):
    if rows.get("complete") != "1":
        raise Failed(f"the {corner} flat session did not complete")
    expected = {inst: level for level, names in PARTITIONS.items() for inst in names}
    if rows["instance"] != expected:
        raise Failed(f"partition instances {rows['instance']}, expected {expected}")
    if rows["unannotated_loaded"]:
        unannotated = rows["unannotated_loaded"]
        raise Failed(f"{len(unannotated)} loaded nets without parasitics, first {unannotated[0]}")
    if problems:
        raise Failed(f"{len(problems)} problems in the log, first: {problems[0]}")
    return (f"{len(rows['netlist'])} netlists and {len(rows['spef'])} SPEF files linked, "
            f"{rows['leaf_cells']} leaf cells, every loaded net annotated, {warnings} other warnings")


def compare_slacks(model, flat):
    """View slack less flat slack at each partition pin that flat timing times, by side."""
    rows = []
    faults = []
    for key, (kind, flat_slacks) in sorted(flat.items()):
        if kind != "timed":
            continue
        if key not in model:
            faults.append(f"{key} is timed flat but is no pin in the view session")
            continue
        for side in ("max", "min"):
            left, right = model[key][side], flat_slacks[side]
            if left is None and right is None:
                continue
            if left is None or right is None:
                faults.append(f"{key} {side}: timed in only one of the view ({left}) and flat ({right}) sessions")
                continue
            rows.append((side, key, left, right, left - right))
    return rows, faults


def check_slacks(model_rows, crossings_path, corner, table=None):
    model = {}
    for name, _, slack_max, slack_min in model_rows:
        model[name] = {"max": finite(slack_max), "min": finite(slack_min)}
    flat = {}
    for line in Path(crossings_path).read_text().splitlines():
        fields = line.split("\t")
        key = f"{fields[0]}/{fields[1]}"
        if len(fields) == 4 and fields[3] in ("clock", "unconnected"):
            flat[key] = (fields[3], None)
        elif len(fields) == 8 and fields[3] == "timed":
            flat[key] = ("timed", {"max": finite(fields[5]), "min": finite(fields[7])})
        else:
            raise Failed(f"{crossings_path}: unparsed line {line!r}")
    rows, faults = compare_slacks(model, flat)
    if table:
        with open(table, "w") as handle:
            handle.write("side\tpin\tview_ps\tflat_ps\tview_less_flat_ps\n")
            for side, key, left, right, difference in rows:
                label = "setup" if side == "max" else "hold"
                handle.write(f"{label}\t{key}\t{left:.1f}\t{right:.1f}\t{difference:+.1f}\n")

    figures = []
    outside = 0
    for side, label in (("max", "setup"), ("min", "hold")):
        found = sorted((row[4], row[1]) for row in rows if row[0] == side)
        if not found:
            raise Failed(f"no partition pin timed for {label} in both sessions at {corner}")
        over = [row for row in found if row[0] < -PESSIMISM_PS or row[0] > OPTIMISM_PS]
        outside += len(over)
        figures.append(f"{label}: {len(found)} pins, view less flat {found[0][0]:+.1f} ({found[0][1]}) to "
                       f"{found[-1][0]:+.1f} ({found[-1][1]}) ps, {len(over)} outside")
    if faults:
        raise Failed(f"{len(faults)} pins not comparable, first: {faults[0]}")
    if outside:
        raise Failed(f"{outside} pin slacks outside -{PESSIMISM_PS:g} to +{OPTIMISM_PS:g} ps; " + "; ".join(figures))
    return "; ".join(figures)


# sessions

def run_tool(command, log, timeout, environment=None):
    start = time.monotonic()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=REPO,
                                   env=dict(os.environ, **(environment or {})), start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise Broken(f"{command[0]} took more than {timeout} s and was stopped (log {log})")
    if code != 0:
        tail = " | ".join(Path(log).read_text(errors="replace").splitlines()[-3:])
        raise Broken(f"{command[0]} exited with {code} (log {log}): {tail}")
    return time.monotonic() - start


def log_problems(log, allowed=()):
    problems = []
    for line in Path(log).read_text(errors="replace").splitlines():
        if BLACK_BOX.search(line):
            continue
        if line.startswith("Error") or (line.startswith("Warning") and not any(mark in line for mark in allowed)):
            problems.append(line.strip())
    return problems


def flat_problems(log):
    """Errors and black boxes other than fill and tap cells, as scripts/flat_timing.py judges its log."""
    problems = []
    warnings = 0
    for line in Path(log).read_text(errors="replace").splitlines():
        if line.startswith("Error") or (line.startswith("Warning 198") and not BLACK_BOX.search(line)):
            problems.append(line.strip())
        elif line.startswith("Warning") and not any(mark in line for mark in STA_ALLOWED) \
                and not BLACK_BOX.search(line):
            warnings += 1
    return problems, warnings


LIBERTY_ROWS = {"library": 1, "cells": 1, "cell": 1, "lib_pin": 2, "hold_library": 1, "hold_pin": 2, "leaf_cells": 1,
                "port": 2, "sdc": 1, "spef": 1, "slack": 4, "complete": 1}
FLAT_ROWS = {"corner": 1, "mode": 1, "liberty": 1, "netlist": 1, "leaf_cells": 1, "instance": 2, "spef": 2,
             "sdc": 1, "clocks": 1, "sram_derate": 1, "period": 1, "worst_slack_max": 1, "worst_slack_min": 1,
             "tns_max": 1, "tns_min": 1, "violations_max": 1, "violations_min": 1, "endpoints": 1,
             "unannotated_loaded": 1, "unannotated_drivers": 1, "latency": 3, "memory_bytes": 1, "complete": 1}
# The kit's timing groups on output ports (1212) are the only warnings that
# pass, besides fill and tap cells, which have a layout but no timing view.
STA_ALLOWED = ("Warning 1212", "STA-1212")
BLACK_BOX = re.compile(r"^Warning 198: .* module (TAPCELL|FILLER|DECAP)\S* not found")


def read_flat_run(path):
    rows = read_rows(path, FLAT_ROWS)
    single = {key: values[0][0] for key, values in rows.items() if len(values) == 1 and FLAT_ROWS[key] == 1
              and key not in ("liberty", "netlist", "unannotated_loaded")}
    single["instance"] = {inst: level for inst, level in rows["instance"]}
    single["netlist"] = [row[0] for row in rows["netlist"]]
    single["spef"] = rows["spef"]
    single["unannotated_loaded"] = [row[0] for row in rows["unannotated_loaded"]]
    return single


class Report:
    def __init__(self):
        self.rows = []

    def add(self, check, level, function, *arguments):
        try:
            detail = function(*arguments)
            status = "PASS"
        except (Failed, Broken, OSError, ValueError, KeyError, json.JSONDecodeError) as error:
            detail = str(error) if isinstance(error, (Failed, Broken)) else f"{type(error).__name__}: {error}"
            status = "FAIL"
        self.rows.append((check, level, status, detail))
        print(f"{status:<4}  {check:<14} {level:<16} {detail}", flush=True)

    def failed(self):
        return [row for row in self.rows if row[2] != "PASS"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--build", required=True, help="folder of the level builds (LEVEL/6_final.odb)")
    for corner in CORNERS:
        parser.add_argument(f"--libs-{corner}", nargs="+", required=True, help="kit and SRAM Liberty of the corner")
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--report")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--klayout", default="klayout")
    args = parser.parse_args()

    handoff = Path(args.handoff)
    work = handoff / "work" / "readback"
    work.mkdir(parents=True, exist_ok=True)
    report_path = Path(args.report or handoff / "readback.txt")
    report_path.unlink(missing_ok=True)
    report = Report()
    started = time.monotonic()
    libs = {corner: getattr(args, f"libs_{corner}") for corner in CORNERS}

    for level in LEVELS:
        report.add("files", level, check_files, handoff / level, level)
    missing = {row[1] for row in report.failed()}

    # database and GDS
    lefs, databases, layouts = {}, {}, {}
    for level in LEVELS:
        if level in missing:
            continue
        folder = handoff / level

        def dumps(level=level, folder=folder):
            database = Path(args.build) / level / "6_final.odb"
            run_tool([args.openroad, "-python", "-exit", "flow/py/handoff_odb.py", str(database),
                      str(work / f"{level}_odb.json")], work / f"{level}_odb.log", args.timeout)
            run_tool([args.klayout, "-b", "-r", "flow/py/handoff_gds.py", "-rd", f"gds={folder / f'{level}.gds'}",
                      "-rd", f"lyt={args.lyt}", "-rd", f"out={work / f'{level}_gds.json'}"],
                     work / f"{level}_gds.log", args.timeout)
            databases[level] = json.loads((work / f"{level}_odb.json").read_text())
            layouts[level] = json.loads((work / f"{level}_gds.json").read_text())
            lefs[level] = parse_lef(folder / f"{level}.lef")
            return f"LEF read, database and GDS dumped ({work})"

        report.add("read", level, dumps)
        if level in lefs and level in layouts:
            report.add("lef-gds", level, check_lef_gds, lefs[level], layouts[level], level)
            report.add("lef-database", level, check_lef_db, lefs[level], databases[level])
            report.add("pins", level, check_pin_table, folder / f"{level}_pins.tsv",
                       folder / f"{level}_pins_summary.txt", lefs[level])
    for level in PARTITIONS:
        if level in lefs and TOP in databases:
            report.add("lef-top", level, check_macro, lefs[level], databases[TOP])

    # Liberty and constraints in OpenSTA, one session a level and corner
    models = {}
    for level in LEVELS:
        if level in missing:
            continue
        folder = handoff / level
        texts = {}
        for corner in CORNERS:
            def liberty(level=level, corner=corner, folder=folder):
                view = folder / f"{level}_{corner}.lib"
                texts[corner] = view.read_text()
                loaded = list(libs[corner])
                holds = []
                if level == TOP:
                    loaded += [str(handoff / part / f"{part}_{corner}.lib") for part in PARTITIONS]
                    holds = [str(handoff / part / f"{part}_{corner}_hold.lib") for part in PARTITIONS]
                environment = {
                    "HANDOFF_LEVEL": level, "HANDOFF_VIEW": str(view), "HANDOFF_LIBS": " ".join(loaded),
                    "HANDOFF_HOLD_LIBS": " ".join(holds), "HANDOFF_HOLD_VIEW": str(folder / f"{level}_{corner}_hold.lib"),
                    "HANDOFF_NETLIST": str(folder / f"{level}.v"),
                    "HANDOFF_SDCS": " ".join(str(folder / f"{level}_{mode}_{corner}.sdc")
                                             for mode in ("shift", "func")),
                    "HANDOFF_OUT": str(work / f"{level}_{corner}_liberty.tsv"),
                    "HANDOFF_PARTITIONS": " ".join(PARTITIONS),
                }
                if level == TOP:
                    environment["HANDOFF_SPEF"] = str(folder / f"{level}.spef")
                log = work / f"{level}_{corner}_liberty.log"
                run_tool([args.sta, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
                          "flow/scripts/handoff_liberty.tcl"], log, args.timeout, environment)
                rows = read_rows(work / f"{level}_{corner}_liberty.tsv", LIBERTY_ROWS)
                if level == TOP:
                    models[corner] = rows["slack"]
                supplies = [name for name, pin in lefs.get(level, {"pins": {}})["pins"].items()
                            if pin["use"] in ("POWER", "GROUND")]
                return check_liberty({"rows": rows, "problems": log_problems(log, STA_ALLOWED)}, level, corner,
                                     texts[corner], supplies)

            report.add(f"liberty-{corner}", level, liberty)
        if len(texts) == len(CORNERS):
            report.add("liberty-corners", level, check_corner_order, texts)

        for mode in MODES:
            for corner in CORNERS:
                tables = handoff / "work" / level
                report.add(f"sdc-{mode}-{corner}", level, check_sdc, folder / f"{level}_{mode}_{corner}.sdc",
                           tables / f"sdc_{mode}_{corner}_project.tsv", tables / f"sdc_{mode}_{corner}_handoff.tsv")

    # flat timing of the hand-off netlists and extraction, against the views
    if not missing:
        for corner in CORNERS:
            out = work / f"flat_{corner}"
            out.mkdir(exist_ok=True)

            def flat(corner=corner, out=out):
                environment = {
                    "FLAT_CORNER": corner, "FLAT_MODE": "func", "FLAT_OUT": str(out), "FLAT_PATHS": "1",
                    "FLAT_LIBS": " ".join(libs[corner]),
                    "FLAT_NETLISTS": " ".join(str(handoff / level / f"{level}.v") for level in [*PARTITIONS, TOP]),
                    "FLAT_TOP": TOP, "FLAT_PARTITIONS": " ".join(PARTITIONS), "FLAT_PARASITICS": "1",
                    "FLAT_SDC": str(handoff / TOP / f"{TOP}_func_{corner}.sdc"), "FLAT_CLOCKS": "propagated",
                    "FLAT_SPEF_TOP": str(handoff / TOP / f"{TOP}.spef"),
                }
                for level in PARTITIONS:
                    environment[f"FLAT_SPEF_{level.upper()}"] = str(handoff / level / f"{level}.spef")
                log = out / "sta.log"
                run_tool([args.sta, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
                          str(REPO / "flow" / "scripts" / "handoff_flat.tcl")], log, args.timeout, environment)
                problems, warnings = flat_problems(log)
                return check_flat(read_flat_run(out / "run.tsv"), problems, corner, warnings)

            report.add(f"flat-{corner}", TOP, flat)
            if corner in models and (out / "crossings.tsv").is_file():
                report.add(f"views-{corner}", TOP, check_slacks, models[corner], out / "crossings.tsv", corner,
                           work / f"views_{corner}.tsv")
            else:
                report.rows.append((f"views-{corner}", TOP, "FAIL", "no view or flat session to compare"))
                print(f"FAIL  views-{corner}     {TOP:<16} no view or flat session to compare")
    else:
        report.rows.append(("flat", TOP, "FAIL", f"not run, files missing for {', '.join(sorted(missing))}"))

    failed = report.failed()
    minutes = (time.monotonic() - started) / 60
    widths = [max(len(row[column]) for row in report.rows) for column in range(3)]
    with open(report_path, "w") as handle:
        handle.write(f"read-back of {handoff} (flow/py/handoff_check.py), {minutes:.0f} min\n\n")
        for check, level, status, detail in report.rows:
            handle.write(f"{check:<{widths[0]}}  {level:<{widths[1]}}  {status:<4}  {detail}\n")
        handle.write(f"\n{len(failed)} of {len(report.rows)} checks failed\n" if failed
                     else f"\nall {len(report.rows)} checks passed\n")
    print(f"handoff read-back: {'FAIL' if failed else 'PASS'}, {len(report.rows) - len(failed)} of "
          f"{len(report.rows)} checks passed, report {report_path}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
