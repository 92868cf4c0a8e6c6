# ----------------------------------------------------------------------------
# revision_picture.py
# Renders the minimum-length revision's routed DEF as a PNG, with the cells
# that the ECO added or moved against the base marked
# ----------------------------------------------------------------------------

# The cells are compared by instance name and placement in the two DEFs'
# COMPONENTS sections. Filler, decap and tap cells are left out, since the
# flow refills the rows after each edit. The picture holds the die, the SRAMs
# (sized from the kit's LEF) and the marks; a mark is a square far larger than
# its cell, so that a few hundred cells show on a picture of the whole die.

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

PHYSICAL = re.compile(r"sg13g2_(fill|decap|tap)")
DIODE = re.compile(r"sg13g2_antenna")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\b.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def fail(message):
    print(f"revision_picture: {message}", file=sys.stderr)
    sys.exit(1)


def components(path):
    """Instance name -> (master, x, y) from a DEF's COMPONENTS section."""
    cells = {}
    inside = False
    declared = None
    with open(path) as stream:
        for line in stream:
            if not inside:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    inside = True
                    declared = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not line.lstrip().startswith("-"):
                continue
            match = COMPONENT.match(line)
            if not match:
                fail(f"{path}: unparsed component line: {line.strip()}")
            cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    if declared is None:
        fail(f"{path}: no COMPONENTS section")
    if len(cells) != declared:
        fail(f"{path}: COMPONENTS declares {declared} cells, {len(cells)} read")
    return cells


parser = argparse.ArgumentParser()
parser.add_argument("base_def")
parser.add_argument("revision_def")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--mark", type=float, default=14.0, help="side of a mark in um")
arguments = parser.parse_args()

base = components(arguments.base_def)
revision = components(arguments.revision_def)

added, diodes, moved, resized, removed = [], [], [], [], []
for name, (master, x, y, _) in revision.items():
    if PHYSICAL.search(master):
        continue
    if name not in base:
        (diodes if DIODE.search(master) else added).append((x, y))
        continue
    old_master, old_x, old_y, _ = base[name]
    if (old_x, old_y) != (x, y):
        moved.append((x, y))
    elif old_master != master:
        resized.append((x, y))
for name, (master, _, _, _) in base.items():
    if not PHYSICAL.search(master) and name not in revision:
        removed.append(name)

print(f"revision_picture: {len(added)} cells added, {len(diodes)} antenna diodes added, "
      f"{len(moved)} cells moved, {len(resized)} resized in place, {len(removed)} removed "
      f"(fill, decap and tap cells left out)")
if not added:
    fail("no added cell found: the two DEFs are the same design")

# Die and SRAM outlines
def die_area(path):
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                return [int(value) for value in match.groups()]
            if line.startswith("COMPONENTS"):
                break
    fail(f"{path}: no rectangular DIEAREA before COMPONENTS")


def def_units(path):
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                return int(match.group(1))
    fail(f"{path}: no UNITS DISTANCE MICRONS")


sram_lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
sizes = {}
for name in os.listdir(sram_lef):
    if not name.endswith(".lef"):
        continue
    macro = None
    for line in open(os.path.join(sram_lef, name)):
        match = re.match(r"^MACRO\s+(\S+)", line)
        if match:
            macro = match.group(1)
        match = re.match(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if match and macro:
            sizes[macro] = (float(match.group(1)), float(match.group(2)))

units = def_units(arguments.revision_def)
layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("revision")
die_layer = layout.layer(db.LayerInfo(1, 0, "die"))
sram_layer = layout.layer(db.LayerInfo(2, 0, "sram"))
x0, y0, x1, y1 = die_area(arguments.revision_def)
top.shapes(die_layer).insert(db.Box(x0, y0, x1, y1))
srams = 0
for name, (master, x, y, orient) in revision.items():
    if master.startswith("RM_IHPSG13"):
        if master not in sizes:
            fail(f"no LEF size for {master} in {sram_lef}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        top.shapes(sram_layer).insert(db.Box(x, y, x + int(width * units), y + int(height * units)))
        srams += 1
if srams == 0:
    fail("no SRAM in the revision's COMPONENTS")

# Marks on layers of their own
half = int(arguments.mark * units / 2)
marks = [("added", added, 0xd62728), ("diodes", diodes, 0xff7f0e), ("moved", moved, 0x1f77b4),
         ("resized", resized, 0x2ca02c)]
styles = {die_layer: (0xffffff, 0x000000, 1), sram_layer: (0xb0b0b0, 0x808080, 0)}
for index, (label, points, colour) in enumerate(marks):
    layer = layout.layer(db.LayerInfo(10 + index, 0, label))
    styles[layer] = (colour, colour, 0)
    for x, y in points:
        top.shapes(layer).insert(db.Box(x - half, y - half, x + half, y + half))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.zoom_fit()
view.add_missing_layers()

styled = 0
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    style = styles.get(properties.source_layer_index)
    if style is None:
        for layer in styles:
            info = layout.get_info(layer)
            if (properties.source_layer, properties.source_datatype) == (info.layer, info.datatype):
                style = styles[layer]
    if style is not None:
        properties.fill_color, properties.frame_color, properties.dither_pattern = style
        properties.width = 1
        view.set_layer_properties(iterator, properties)
        styled += 1
    iterator.next()
if styled != len(styles):
    fail(f"styled {styled} of {len(styles)} layers")

height = int(arguments.width * (y1 - y0) / (x1 - x0))
view.save_image(arguments.png, arguments.width, height)
print(f"revision_picture: wrote {arguments.png} ({arguments.width} x {height}) with {srams} SRAMs; marks: "
      f"added red, antenna diodes orange, moved blue, resized in place green")
