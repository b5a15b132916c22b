"""Picture of a window of a GDS: the metal layers M2 to M6 and their vias.

Usage: $PYTHON_EXE flow/py/gds_window.py GDS TOPCELL X1 Y1 X2 Y2 OUT.png [REPORT]

X1 Y1 X2 Y2 are the window in um. With REPORT, a detailed route report, the
boxes of its markers inside the window are drawn as white frames. Layer
numbers are those of the kit's GDS (M2 20, V2 25, M3 30, ... M6 60).
"""

import re
import sys

import klayout.db as kdb
import klayout.lay as klay

gds, top, x1, y1, x2, y2, out = sys.argv[1:8]
report = sys.argv[8] if len(sys.argv) > 8 else None
x1, y1, x2, y2 = (float(v) for v in (x1, y1, x2, y2))

LAYERS = [  # (name, GDS layer, colour)
    ("M2", 20, 0x3060ff), ("V2", 25, 0xffffff),
    ("M3", 30, 0x20c040), ("V3", 35, 0xffffff),
    ("M4", 40, 0xe04040), ("V4", 45, 0xffffff),
    ("M5", 50, 0xe0a020), ("V5", 55, 0xffffff),
    ("M6", 60, 0xc040c0),
]

view = klay.LayoutView()
view.load_layout(gds, True)
layout = view.cellview(0).layout()
cell = layout.cell(top)
if cell is None:
    raise SystemExit("gds_window: no cell %s in %s" % (top, gds))
view.select_cell(cell.cell_index(), 0)
view.clear_layers()
for name, number, colour in LAYERS:
    props = klay.LayerPropertiesNode()
    props.source = "%d/0@1" % number
    props.name = name
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 5 if name.startswith("M") else 0
    view.insert_layer(view.end_layers(), props)

if report:
    marks = layout.layer(kdb.LayerInfo(999, 0))
    count = 0
    with open(report) as lines:
        for line in lines:
            match = re.match(r"^\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\)", line)
            if match:
                bx1, by1, bx2, by2 = (float(v) for v in match.groups())
                if bx2 >= x1 and bx1 <= x2 and by2 >= y1 and by1 <= y2:
                    box = kdb.DBox(bx1 - 0.05, by1 - 0.05, bx2 + 0.05, by2 + 0.05)
                    cell.shapes(marks).insert(kdb.DPath([box.p1, kdb.DPoint(box.p2.x, box.p1.y), box.p2,
                                                         kdb.DPoint(box.p1.x, box.p2.y), box.p1], 0.02))
                    count += 1
    props = klay.LayerPropertiesNode()
    props.source = "999/0@1"
    props.name = "markers"
    props.fill_color = 0xffffff
    props.frame_color = 0xffffff
    props.dither_pattern = 1
    view.insert_layer(view.end_layers(), props)
    print("gds_window: %d markers of %s in the window" % (count, report))

view.set_config("background-color", "#000000")
view.max_hier()
view.zoom_box(kdb.DBox(x1, y1, x2, y2))
view.save_image(out, 900, int(900 * (y2 - y1) / (x2 - x1)))
print("gds_window: %s written" % out)
