# Layout read-back of the hand-off views

# Usage: python flow/read_layout_views.py VIEWS_FOLDER LEVEL ...
import os
import sys

import klayout.db as db

views = sys.argv[1]
levels = sys.argv[2:]
if not levels:
    print("read_layout_views: usage: read_layout_views.py VIEWS_FOLDER LEVEL ...")
    sys.exit(2)

failures = []


def fail(message):
    print(f"read_layout_views: FAIL, {message}")
    failures.append(message)


# Load one view and return the size of its cell named after the level
def read_view(path, level):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty view {path}")
        return None
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
        return None
    names = [cell.name for cell in layout.top_cells()]
    print(f"read_layout_views: {path} top cells {', '.join(names) or 'none'}")
    if level not in names:
        fail(f"{path} has no top cell {level}")
        return None
    box = layout.cell(level).dbbox()
    if box.empty() or box.width() <= 0 or box.height() <= 0:
        fail(f"{path} gives {level} no area")
        return None
    print(f"read_layout_views: {path} {level} is {box.width():.3f} x {box.height():.3f} um "
          f"from ({box.left:.3f}, {box.bottom:.3f})")
    if path.endswith(".lef"):
        report_pins(layout, layout.cell(level), box)
    return box


# Count a LEF's pin shapes on each layer by the edge that they touch
def report_pins(layout, cell, box):
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        if not name.endswith(".PIN"):
            continue
        edges = {}
        for shape in cell.shapes(index).each():
            pin = shape.dbbox()
            touched = [edge for edge, gap in (("north", pin.top - box.top), ("south", pin.bottom - box.bottom),
                                              ("west", pin.left - box.left), ("east", pin.right - box.right))
                       if abs(gap) < 0.01]
            if {"west", "east"} <= set(touched):
                where = "across west to east"
            elif {"north", "south"} <= set(touched):
                where = "across south to north"
            else:
                where = touched[0] if touched else "inside"
            edges[where] = edges.get(where, 0) + 1
        counts = ", ".join(f"{count} {edge}" for edge, count in edges.items() if count)
        print(f"read_layout_views: pin shapes on {name[:-4]}: {counts}")


# Read each level's LEF and GDS, and compare their outlines
for level in levels:
    lef = read_view(os.path.join(views, level, f"{level}.lef"), level)
    gds = read_view(os.path.join(views, level, f"{level}.gds"), level)
    if lef is not None and gds is not None:
        if abs(lef.width() - gds.width()) > 0.01 or abs(lef.height() - gds.height()) > 0.01:
            fail(f"{level}: the LEF is {lef.width():.3f} x {lef.height():.3f} um "
                 f"and the GDS {gds.width():.3f} x {gds.height():.3f} um")

if failures:
    print(f"read_layout_views: FAIL, {len(failures)} faults")
    sys.exit(1)
print(f"read_layout_views: PASS, {len(levels)} levels")
