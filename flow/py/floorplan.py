"""Outline, rows, tracks, macros and keep-outs of a level."""

import math
import os
import sys

import odb

from odbfile import dbu, load, microns, save

SITE = "asap7sc7p5t"
ROW = 0.270
SITE_WIDTH = 0.054

# Macro origins sit on whole multiples of this step from the die origin: it
# is the least common multiple of the row height and the M4 track pitch
# (0.048 um, first track at 0.012 um). The SRAM pins are 0.024 um M4 bars
# centred 0.060 um above a multiple of 0.048 um, so only such an origin puts
# every pin on a track; 12 nm off the grid, detailed routing found no access
# to the SRAMs' pins (DRT-0255).
MACRO_STEP_Y = 2.160

# Across, the pin edge is put 6 nm past an M5 track, so that no M5 track
# crosses a pin. Of the three slice SRAMs of the first routed run only the one
# placed so routed; the other two had an M5 track inside their pins, the
# router took M5 vias beside the neighbouring pins and found no path.
M5_PITCH = 0.048
M5_OFFSET = 0.012
PIN_EDGE_PHASE = 0.006
PIN_WIDTH = 0.036


def setting(name, default=None):
    text = os.environ.get(name, "").strip()
    return text if text else default


def snap(value, step):
    return math.floor(value / step + 1e-9) * step


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def areas(block):
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macros += area
        else:
            cells += area
    return cells, macros


def outline(block):
    """Core width and height in um, from the die setting or the utilization."""
    margin = float(setting("CORE_MARGIN", "0"))
    if setting("DIE_WIDTH"):
        width = float(setting("DIE_WIDTH")) - 2 * margin
        height = float(setting("DIE_HEIGHT")) - 2 * margin
    else:
        cells, macros = areas(block)
        utilization = float(setting("CORE_UTILIZATION")) / 100.0
        aspect = float(setting("ASPECT_RATIO"))
        core = (cells + macros) / utilization
        width = math.sqrt(core / aspect)
        height = core / width
    return snap_up(width, SITE_WIDTH), snap_up(height, ROW), margin


def macro_masters(block):
    return sorted({inst.getMaster().getName() for inst in block.getInsts() if inst.getMaster().isBlock()})


def pin_phase_x(x, width, orient, core):
    """Move a macro origin by whole sites until its pin edge has the M5 phase."""
    for step in range(16):
        for candidate in (x + step * SITE_WIDTH, x - step * SITE_WIDTH):
            if candidate < core[0] or candidate + width > core[2] + 1e-6:
                continue
            edge = candidate if orient == "R0" else candidate + width - PIN_WIDTH
            phase = (edge - M5_OFFSET) % M5_PITCH
            if abs(phase - PIN_EDGE_PHASE) < 1e-6:
                return candidate
    raise SystemExit("floorplan: no site gives the macro pins their M5 phase")


def place(inst, block, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(dbu(block, x), dbu(block, y))
    inst.setPlacementStatus("FIRM")


def row_far_edge(block, macros, core):
    """One row along the north edge, spaced evenly, pins (west edge) each facing its own channel."""
    x0, y0, x1, y1 = core
    width = microns(block, macros[0].getMaster().getWidth())
    height = microns(block, macros[0].getMaster().getHeight())
    gap = ((x1 - x0) - len(macros) * width) / len(macros)
    if gap < 0:
        raise SystemExit("floorplan: macros do not fit in one row")
    y = snap(y1 - height, MACRO_STEP_Y)
    for index, inst in enumerate(macros):
        x = pin_phase_x(x0 + snap(gap * (index + 1) + width * index, SITE_WIDTH), width, "R0", core)
        place(inst, block, x, y, "R0")


def quad_centre(block, macros, core):
    """Two columns about the centre, pins facing the channel between them."""
    x0, y0, x1, y1 = core
    channel = float(setting("MACRO_CHANNEL"))
    width = microns(block, macros[0].getMaster().getWidth())
    height = microns(block, macros[0].getMaster().getHeight())
    centre_x = (x0 + x1) / 2
    centre_y = (y0 + y1) / 2
    rows = (len(macros) + 1) // 2
    stack = rows * height + (rows - 1) * channel
    bottom = snap(centre_y - stack / 2, MACRO_STEP_Y)
    for index, inst in enumerate(macros):
        row = index // 2
        y = bottom + snap_up(row * (height + channel), MACRO_STEP_Y)
        if index % 2 == 0:
            x = x0 + snap(centre_x - channel / 2 - width - x0, SITE_WIDTH)
            place(inst, block, x, y, "MY")
        else:
            x = x0 + snap_up(centre_x + channel / 2 - x0, SITE_WIDTH)
            place(inst, block, x, y, "R0")


def partition_plan(block):
    """Die and block positions of the top, from the partitions' own outlines.

    Four slices stand in two rows about a horizontal spine, the north row R0
    and the south row MX so that every slice faces the spine with its pin
    edge. The cache partition sits north of the spine between the north
    slices, below the strip for the attribute registers. The west and east
    regions run the full height.
    """
    margin = float(setting("CORE_MARGIN", "0"))
    west = float(setting("TOP_WEST"))
    east = float(setting("TOP_EAST"))
    spine = float(setting("TOP_SPINE"))
    channel = float(setting("TOP_CHANNEL"))
    strip = float(setting("TOP_ATTR_STRIP"))
    insts = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().isBlock()}
    slice_master = insts["u_slice0"].getMaster()
    cache_master = insts["u_cache"].getMaster()
    slice_w = microns(block, slice_master.getWidth())
    slice_h = microns(block, slice_master.getHeight())
    cache_w = microns(block, cache_master.getWidth())
    cache_h = microns(block, cache_master.getHeight())

    # Block corners sit on the M5 and site grids across and on the row and M4
    # grids up, so the pins of mirrored copies stay on tracks. Channels are
    # rounded down, to stay within the specification's largest channel.
    step_x = 0.432
    step_y = 2.16
    north_h = max(slice_h, cache_h + strip)
    x_slice_west = snap_up(margin + west, step_x)
    x_cache = snap(x_slice_west + slice_w + channel, step_x)
    x_slice_east = snap(x_cache + cache_w + channel, step_x)
    y_south = snap_up(margin, step_y)
    y_spine = y_south + slice_h
    y_north = snap_up(y_spine + spine, step_y)
    width = snap_up(x_slice_east + slice_w + east - margin, step_x)
    height = snap_up(y_north + north_h - margin, ROW)
    positions = {
        "u_slice0": (x_slice_west, y_north, "R0"),
        "u_slice1": (x_slice_east, y_north, "R0"),
        "u_slice2": (x_slice_west, y_south, "MX"),
        "u_slice3": (x_slice_east, y_south, "MX"),
        "u_cache": (x_cache, y_north, "R0"),
    }
    print(f"floorplan: spine from {y_spine:.3f} to {y_north:.3f} um, channels {x_cache - x_slice_west - slice_w:.3f} "
          f"and {x_slice_east - x_cache - cache_w:.3f} um")
    return width, height, margin, insts, positions


ARRANGEMENTS = {
    "row_far_edge": row_far_edge,
    "quad_centre": quad_centre,
}


def keepouts(block):
    """A placement blockage over each macro and its halo, so that global
    placement already leaves the halo free. The SRAMs have a pin on every M4
    track of their pin edge, and the halo on that side leaves room to fan
    their wires out onto M3 and M5."""
    halo = dbu(block, float(setting("MACRO_HALO", "0")))
    pin_halo = dbu(block, float(setting("MACRO_PIN_HALO", setting("MACRO_HALO", "0"))))
    core = block.getCoreArea()
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            west = pin_halo if inst.getOrient() == "R0" else halo
            east = pin_halo if inst.getOrient() == "MY" else halo
            odb.dbBlockage_create(block, max(box.xMin() - west, core.xMin()), max(box.yMin() - halo, core.yMin()),
                                  min(box.xMax() + east, core.xMax()), min(box.yMax() + halo, core.yMax()))


def main():
    source, target = sys.argv[1:3]
    design = load(source)
    block = design.getBlock()

    # outline, rows and tracks
    arrangement = setting("MACRO_ARRANGEMENT", "none")
    if arrangement == "partitions":
        width, height, margin, blocks, positions = partition_plan(block)
    else:
        width, height, margin = outline(block)
    die = (0, 0, width + 2 * margin, height + 2 * margin)
    core = (margin, margin, margin + width, margin + height)
    design.evalTclString(
        "initialize_floorplan -site %s -die_area {%.3f %.3f %.3f %.3f} -core_area {%.3f %.3f %.3f %.3f}"
        % ((SITE,) + die + core))
    design.evalTclString("source $::env(PLATFORM)/openRoad/make_tracks.tcl")

    # partitions of the top by name, or macros by master and instance name
    if arrangement == "partitions":
        for name, (x, y, orient) in positions.items():
            place(blocks[name], block, x, y, orient)
            print(f"floorplan: {name} {blocks[name].getMaster().getName()} at {x:.3f} {y:.3f} {orient}")
    elif arrangement != "none":
        for name in macro_masters(block):
            macros = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == name),
                            key=lambda inst: inst.getName())
            ARRANGEMENTS[arrangement](block, macros, core)
            for inst in macros:
                x, y = inst.getLocation()
                print(f"floorplan: {inst.getName()} {name} at {microns(block, x):.3f} {microns(block, y):.3f} "
                      f"{inst.getOrient()}")
    keepouts(block)

    # The area that sized the core stays in the database, so that later
    # stages and the floorplan check can tell the starting utilization.
    cells, macros = areas(block)
    utilization = 100.0 * (cells + macros) / (width * height)
    odb.dbDoubleProperty_create(block, "floorplan_cell_area_um2", cells)
    odb.dbDoubleProperty_create(block, "floorplan_macro_area_um2", macros)
    print(f"floorplan: die {die[2]:.3f} x {die[3]:.3f} um, core {width:.3f} x {height:.3f} um")
    print(f"floorplan: cells {cells:.1f} um2, macros {macros:.1f} um2, utilization {utilization:.1f}%")
    save(design, target)


if __name__ == "__main__":
    main()
