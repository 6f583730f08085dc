"""Abstract LEF against the GDS: outline, pin labels, layers and boxes, obstructions.

Run as: python3 scripts/views_check_lef.py ABSTRACT.lef LAYOUT.gds
"""
import os
import re
import sys

import klayout.db as kdb

lef_path, gds_path = sys.argv[1:3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
# Horizontal pins on the east and west edges, vertical ones on the north and south
side_layers = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}
metals = [f"M{index}" for index in range(1, 10)]

errors = []


def error(text):
    errors.append(text)
    print(f"Error: {text}")


# Abstract
size = None
pins = {}
obstructions = {}
pin = None
in_obs = False
layer = None
with open(lef_path) as lef:
    for line in lef:
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"use": "SIGNAL", "shapes": set()}
        elif words[0] == "USE" and pin:
            pins[pin]["use"] = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(value) for value in words[1:5])
            if pin:
                pins[pin]["shapes"].add((layer, box))
            elif in_obs:
                obstructions.setdefault(layer, []).append(box)

if size is None or not pins:
    error(f"{lef_path}: no SIZE or no PIN")
    sys.exit(1)

# Layer map of the kit's LEF/DEF reader: drawing, pin and label layers by LEF name
with open(os.path.join(platform, "KLayout", "asap7.lyt")) as technology:
    text = technology.read()
lefdef = text[text.index("<lefdef>"):text.index("</lefdef>")]
layer_map = {}
for name, number, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", lefdef):
    layer_map[name] = (int(number), int(datatype))

layout = kdb.Layout()
layout.read(gds_path)
top = layout.top_cell()
dbu = layout.dbu
print(f"{gds_path}: top cell {top.name}, {len(pins)} pins in the abstract")


def microns(box):
    return (round(box.left * dbu, 4), round(box.bottom * dbu, 4), round(box.right * dbu, 4), round(box.top * dbu, 4))


def layer_index(name):
    number, datatype = layer_map[name]
    return layout.find_layer(number, datatype)


# Outline
outline = layer_index("DIEAREA")
if outline is None or top.shapes(outline).is_empty():
    error("the GDS has no die area")
else:
    die = microns(top.bbox_per_layer(outline))
    if die != (0.0, 0.0) + size:
        error(f"outline {die} in the GDS, SIZE {size} in the abstract")

# Pin shapes and labels in the GDS. A pin shape carries the name of its net, which differs
# from the port's where a port shares a net (rpt_data[22] on a tie cell's net5776), so each
# port takes the shapes under its label, and the supplies every shape of their net.
gds_pins = {}
for metal in metals:
    shapes = []
    index = layer_index(f"{metal}.PIN")
    if index is not None:
        shapes = [(shape.property(1), shape.bbox()) for shape in top.shapes(index).each()]
    index = layer_index(f"{metal}.LABEL")
    if index is None:
        continue
    for shape in top.shapes(index).each(kdb.Shapes.STexts):
        text = shape.text
        name = text.string
        under = {(metal, microns(box)) for net, box in shapes if box.contains(kdb.Point(text.x, text.y))}
        if pins.get(name, {}).get("use") in ("POWER", "GROUND"):
            under |= {(metal, microns(box)) for net, box in shapes if net == name}
        if not under:
            error(f"label {name} on {metal} lies on no pin shape")
        gds_pins.setdefault(name, set()).update(under)

for name in sorted(set(pins) - set(gds_pins)):
    error(f"pin {name} is in the abstract but not in the GDS")
for name in sorted(set(gds_pins) - set(pins)):
    error(f"pin {name} is in the GDS but not in the abstract")

sides = {}
for name in sorted(set(pins) & set(gds_pins)):
    shapes = pins[name]["shapes"]
    if shapes != gds_pins[name]:
        error(f"pin {name}: abstract {sorted(shapes)[:2]}, GDS {sorted(gds_pins[name])[:2]}")
    if pins[name]["use"] != "SIGNAL":
        continue
    # A signal pin sits on one edge of the outline, on that edge's layer
    metal, (x0, y0, x1, y1) = sorted(shapes)[0]
    edges = {"west": x0 == 0.0, "east": x1 == size[0], "south": y0 == 0.0, "north": y1 == size[1]}
    touching = [side for side, hit in edges.items() if hit]
    if len(touching) != 1:
        error(f"pin {name} touches {len(touching)} edges")
        continue
    side = touching[0]
    sides[side] = sides.get(side, 0) + 1
    if metal != side_layers[side]:
        error(f"pin {name} on the {side} edge is on {metal}, not {side_layers[side]}")
print("signal pins by edge: " + ", ".join(f"{side} {count}" for side, count in sorted(sides.items())))

# Every metal that the layout draws on is obstructed over the whole outline, the PLL keep-out
# included; the others stay free for the top's routing
whole = (0.0, 0.0) + size
for metal in metals:
    index = layer_index(metal)
    drawn = index is not None and not top.begin_shapes_rec(index).at_end()
    covered = whole in obstructions.get(metal, [])
    if drawn and not covered:
        error(f"{metal} is drawn in the GDS but not obstructed over the outline")
    print(f"{metal}: {'drawn' if drawn else 'free'}, {'obstructed' if covered else 'open'}")

if errors:
    print(f"{len(errors)} errors")
    sys.exit(1)
print(f"abstract and GDS agree on {len(pins)} pins")
