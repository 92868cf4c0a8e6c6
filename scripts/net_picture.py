# ----------------------------------------------------------------------------
# net_picture.py
# Draws chosen routed nets over the SRAMs
# ----------------------------------------------------------------------------

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("shapes", help="worst_nets.tsv of parasitic_correlation.tcl")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=1600)
arguments = parser.parse_args()

# Drawing layers and their colours
STYLE = {
    "die":    (0, 0x000000, 0x000000, "I1"),
    "macro":  (1, 0x707070, 0xb8b8b8, "I0"),
    "Metal2": (2, 0x1f77b4, 0x1f77b4, "I0"),
    "Metal3": (3, 0x2ca02c, 0x2ca02c, "I0"),
    "Metal4": (4, 0xff7f0e, 0xff7f0e, "I0"),
    "Metal5": (5, 0xd62728, 0xd62728, "I0"),
    "pin":    (6, 0x000000, 0x000000, "I0"),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("nets")
layers = {name: layout.layer(number, 0) for name, (number, *_) in STYLE.items()}


def box(x1, y1, x2, y2):
    return db.DBox(float(x1), float(y1), float(x2), float(y2))


# Wires are drawn 3 um wide, so that single tracks show at this scale
counts = {"wire": 0, "pin": 0, "macro": 0, "die": 0}
with open(arguments.shapes) as shapes:
    for number, line in enumerate(shapes, 1):
        fields = line.rstrip("\n").split("\t")
        kind = fields[0]
        if kind == "wire" and len(fields) == 7:
            layer = fields[2]
            x1, y1, x2, y2 = map(float, fields[3:7])
            if layer not in layers:
                continue
            if x2 - x1 > y2 - y1:
                shape = box(x1, (y1 + y2) / 2 - 1.5, x2, (y1 + y2) / 2 + 1.5)
            else:
                shape = box((x1 + x2) / 2 - 1.5, y1, (x1 + x2) / 2 + 1.5, y2)
            top.shapes(layers[layer]).insert(shape)
        elif kind == "pin" and len(fields) == 4:
            x, y = map(float, fields[2:4])
            top.shapes(layers["pin"]).insert(box(x - 5, y - 5, x + 5, y + 5))
        elif kind == "macro" and len(fields) == 7:
            top.shapes(layers["macro"]).insert(box(*fields[3:7]))
        elif kind == "die" and len(fields) == 6:
            x1, y1, x2, y2 = map(float, fields[2:6])
            top.shapes(layers["die"]).insert(db.DPath([db.DPoint(x1, y1), db.DPoint(x2, y1), db.DPoint(x2, y2),
                                                       db.DPoint(x1, y2), db.DPoint(x1, y1)], 4.0))
        else:
            sys.exit(f"net_picture: unparsed line {number} of {arguments.shapes}: {line.rstrip()}")
        counts[kind] += 1

for kind, count in counts.items():
    if count == 0:
        sys.exit(f"net_picture: no {kind} lines in {arguments.shapes}")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
for name, (number, frame, fill, pattern) in STYLE.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = 0 if pattern == "I0" else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

bounds = top.dbbox()
height = int(arguments.width * bounds.height() / bounds.width())
view.save_image(arguments.png, arguments.width, height)
print(f"net_picture: {counts['wire']} wire shapes, {counts['pin']} pins, {counts['macro']} SRAMs -> {arguments.png}")
