# Routed picture from the GDS (light metal, macros, PLL keep-out, pins by side), writes doc/images/routed.png
# klayout -zz -r scripts/routed_picture.py -rd gds_file=IN.gds -rd png_file=OUT.png [-rd size=800] [-rd layers=M4,M5,M6,M7]
import os
import re
import sys

import pya


def fail(message):
    sys.stderr.write(f"routed_picture: {message}\n")
    sys.exit(1)


# Options
options = globals()
if "gds_file" not in options or "png_file" not in options:
    fail("usage: klayout -zz -r scripts/routed_picture.py -rd gds_file=IN.gds -rd png_file=OUT.png")
size = int(options.get("size", 800))
drawn_layers = options.get("layers", "M4,M5,M6,M7").split(",")
gds_name = os.path.basename(gds_file)
png_name = os.path.basename(png_file)

# Kit GDS layers, and the flow's text and pin datatypes
metal_numbers = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
label_datatype = 2
pin_datatype = 251
keepout_layers = ["M1", "M2", "M3", "M4", "M5"]
macro_blocked_layers = ["M1", "M2", "M3"]

# Light routing colours, so that the notes drawn over them stay readable
metal_colors = {
    "M1": 0xd9d9d9, "M2": 0xe0d4ec, "M3": 0xd4e9e2, "M4": 0xf6d0cc, "M5": 0xc4e4bf,
    "M6": 0xbfd3f0, "M7": 0xf3e0a0, "M8": 0xe8c9a8, "M9": 0xd0d0d0,
}

# SRAM masters: role, instances and LEF size in um. The flow streams them as empty cells,
# so their outlines are built from these sizes and then checked against the cells and the
# M1 to M3 metal around them, which the macros' obstructions keep out.
macro_masters = {
    "fakeregfile_128x64": ("history", 4, 8.36, 33.6),
    "fakeregfile_64x64": ("sums", 1, 8.36, 28.0),
    "fakeram_256x64": ("capture", 4, 16.72, 42.0),
}

# Picture colours
note_colors = {
    "die": 0x000000,
    "macro": 0x262626,
    "keepout": 0xc0143c,
    "west": 0x1f5fa8,
    "east": 0xb35900,
    "north": 0x237a3b,
    "south": 0x6c3483,
    "text": 0x1a1a1a,
}

# Layout
if not os.path.isfile(gds_file):
    fail(f"{gds_name} does not exist")
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("ghost-cells-visible", "false")
gds_index = view.load_layout(gds_file, False)
layout = view.cellview(gds_index).layout()
top = view.cellview(gds_index).cell
dbu = layout.dbu
die = top.bbox()
if die.empty():
    fail(f"{gds_name} has an empty top cell")


def metal_layer(name, datatype=0):
    index = layout.find_layer(metal_numbers[name], datatype)
    if index is None or top.begin_shapes_rec(index).at_end():
        fail(f"{gds_name} has no shapes on {name} ({metal_numbers[name]}/{datatype})")
    return index


for name in drawn_layers:
    if name not in metal_numbers:
        fail(f"unknown layer {name} in layers (use M1 to M9)")
    metal_layer(name)
low_metal = [metal_layer(name) for name in keepout_layers]
blocked_metal = [metal_layer(name) for name in macro_blocked_layers]
for name in keepout_layers:
    pins_here = layout.find_layer(metal_numbers[name], pin_datatype)
    if pins_here is not None:
        low_metal.append(pins_here)


def touches_metal(box, layers):
    for index in layers:
        if not pya.RecursiveShapeIterator(layout, top, index, box, True).at_end():
            return True
    return False


# Standard cells and macros of the top cell
cells = pya.Region()
macros = []
unknown = set()
for inst in top.each_inst():
    name = inst.cell.name
    if name in macro_masters:
        macros.append(inst)
    elif name.startswith("VIA_"):
        continue
    elif inst.cell.bbox().empty():
        unknown.add(name)
    else:
        cells.insert(inst.bbox())
if unknown:
    fail(f"{gds_name} places empty cells of no known macro: {', '.join(sorted(unknown))}")
if cells.is_empty():
    fail(f"{gds_name} has no placed standard cells")
cells.merge()

# Macro outlines and labels
outlines = []
for master, (role, count, width, height) in macro_masters.items():
    placed = [inst for inst in macros if inst.cell.name == master]
    if len(placed) != count:
        fail(f"{gds_name} has {len(placed)} {master}, expected {count}")
    placed.sort(key=lambda inst: (inst.dbbox().left, inst.dbbox().bottom, inst.dcplx_trans.disp.x, inst.dcplx_trans.disp.y))
    for order, inst in enumerate(placed):
        if inst.cell.bbox().empty():
            box = (inst.dcplx_trans * pya.DBox(0, 0, width, height)).to_itype(dbu)
        else:
            box = inst.bbox()
        instance_name = inst.property(1) or f"{master} {order}"
        index = re.search(r"\[(\d+)\]", str(instance_name))
        label = role if count == 1 else f"{role} {index.group(1) if index else order}"
        if not die.contains(box.p1) or not die.contains(box.p2):
            fail(f"{instance_name} ({master}) lies outside the die")
        inside = box.enlarged(-round(0.01 / dbu), -round(0.01 / dbu))
        if not (cells & pya.Region(inside)).is_empty():
            fail(f"standard cells overlap the outline of {instance_name}: check the size of {master}")
        if touches_metal(inside, blocked_metal):
            fail(f"M1 to M3 metal crosses the outline of {instance_name}: check the size of {master}")
        outlines.append((box, label, master))
print(f"macros: {len(outlines)} outlines, " + ", ".join(f"{label} {box.to_dtype(dbu)}" for box, label, _ in outlines))

# PLL keep-out: the largest box at a die corner with no standard cell, macro or metal below
# M6. Its sides are found by bisection, which holds because a clear box stays clear as it shrinks.
macro_region = pya.Region([box for box, _, _ in outlines])


def clear(box):
    if box.empty() or box.width() == 0 or box.height() == 0:
        return True
    probe = pya.Region(box)
    if not (cells & probe).is_empty() or not (macro_region & probe).is_empty():
        return False
    return not touches_metal(box, low_metal)


def largest(test, low, high):
    while low < high:
        middle = (low + high + 1) // 2
        if test(middle):
            low = middle
        else:
            high = middle - 1
    return low


def corner_box(corner, width, height):
    x = die.left if "west" in corner else die.right - width
    y = die.bottom if "south" in corner else die.top - height
    return pya.Box(x, y, x + width, y + height)


keepout = None
for corner in ("northeast", "northwest", "southeast", "southwest"):
    side = largest(lambda value: clear(corner_box(corner, value, value)), 0, min(die.width(), die.height()))
    width = largest(lambda value: clear(corner_box(corner, value, side)), side, die.width())
    height = largest(lambda value: clear(corner_box(corner, width, value)), side, die.height())
    box = corner_box(corner, width, height)
    if keepout is None or box.area() > keepout[1].area():
        keepout = (corner, box)
keepout_corner, keepout_box = keepout
# The core margin alone leaves a clear square of a few um at every corner
if min(keepout_box.width(), keepout_box.height()) < 0.05 * min(die.width(), die.height()):
    fail(f"{gds_name} has no keep-out: the largest clear corner box is {keepout_box.to_dtype(dbu)}")
found = keepout_box.to_dtype(dbu)
print(f"keep-out {found.left:.2f} {found.bottom:.2f} {found.right:.2f} {found.top:.2f} ({keepout_corner})")

# Signal pins: pin shapes on the die edge, named by the text label inside them. The M7
# supply pins lie inside the die, so they drop out here.
pins = {"west": [], "east": [], "north": [], "south": []}
for layer_name, number in metal_numbers.items():
    pin_index = layout.find_layer(number, pin_datatype)
    if pin_index is None:
        continue
    label_index = layout.find_layer(number, label_datatype)
    texts = []
    if label_index is not None:
        texts = [(shape.text_pos, shape.text_string) for shape in top.shapes(label_index).each() if shape.is_text()]
    for shape in top.shapes(pin_index).each():
        box = shape.bbox()
        if box.left <= die.left:
            side = "west"
        elif box.right >= die.right:
            side = "east"
        elif box.top >= die.top:
            side = "north"
        elif box.bottom <= die.bottom:
            side = "south"
        else:
            continue
        names = [text for point, text in texts if box.contains(point)]
        if not names:
            fail(f"the {layer_name} pin at {box.to_dtype(dbu)} has no label on {number}/{label_datatype}")
        pins[side].append((names[0], box))
for side, found_pins in pins.items():
    if not found_pins:
        fail(f"{gds_name} has no pins on the {side} edge (pin shapes on datatype {pin_datatype}, labels on {label_datatype})")


def name_patterns(names):
    groups = {}
    for name in names:
        stem = name.split("[")[0]
        groups.setdefault(stem.split("_")[0], {}).setdefault(stem, 0)
        groups[stem.split("_")[0]][stem] += 1
    ranked = sorted(groups.items(), key=lambda item: (-sum(item[1].values()), item[0]))
    return [f"{head}_*" if len(stems) > 1 else next(iter(stems)) for head, stems in ranked]


print("pins: " + ", ".join(f"{side} {len(found_pins)}" for side, found_pins in pins.items()))

# Notes layout, drawn over the GDS
notes = pya.Layout()
notes.dbu = dbu
sheet = notes.create_cell("notes")
note_numbers = {}
note_layers = {}
for number, name in enumerate(["die", "macro", "keepout", "west", "east", "north", "south", "text"], 1):
    note_numbers[name] = number
    note_layers[name] = notes.layer(number, 0)
micron = round(1.0 / dbu)

# Texts are polygons from KLayout's built-in font, centred on their place and turned a
# quarter left when vertical, so that they need no font of the viewer
font = pya.TextGenerator.default_generator()
character_width = font.dwidth() / font.dheight()


def write(text, height, centre, layer="text", vertical=False):
    region = font.text(text, dbu, height / font.dheight())
    if region.is_empty():
        fail(f"the text '{text}' gave no shapes")
    if vertical:
        region.transform(pya.Trans(pya.Trans.R90))
    box = region.bbox()
    region.move(centre.x - box.center().x, centre.y - box.center().y)
    sheet.shapes(note_layers[layer]).insert(region)


def ring(box, width):
    return pya.Region(box) - pya.Region(box.enlarged(-width, -width))


sheet.shapes(note_layers["die"]).insert(ring(die, round(0.3 * micron)))

# Macros: outline and role, written along the long side
frame = round(0.35 * micron)
for box, label, master in outlines:
    sheet.shapes(note_layers["macro"]).insert(ring(box, frame))
    long_side = max(box.width(), box.height()) * dbu
    short_side = min(box.width(), box.height()) * dbu
    height = min(3.2, 0.4 * short_side, 0.85 * long_side / (character_width * len(label)))
    write(label, height, box.center(), vertical=box.height() > box.width())

# Keep-out: dashed edge on its sides inside the die, and its name
dash = round(1.6 * micron)
edges = []
if keepout_box.left > die.left:
    edges.append(pya.Box(keepout_box.left, keepout_box.bottom, keepout_box.left + frame, keepout_box.top))
if keepout_box.right < die.right:
    edges.append(pya.Box(keepout_box.right - frame, keepout_box.bottom, keepout_box.right, keepout_box.top))
if keepout_box.bottom > die.bottom:
    edges.append(pya.Box(keepout_box.left, keepout_box.bottom, keepout_box.right, keepout_box.bottom + frame))
if keepout_box.top < die.top:
    edges.append(pya.Box(keepout_box.left, keepout_box.top - frame, keepout_box.right, keepout_box.top))
for edge in edges:
    if edge.height() > edge.width():
        for y in range(edge.bottom, edge.top, 2 * dash):
            sheet.shapes(note_layers["keepout"]).insert(pya.Box(edge.left, y, edge.right, min(y + dash, edge.top)))
    else:
        for x in range(edge.left, edge.right, 2 * dash):
            sheet.shapes(note_layers["keepout"]).insert(pya.Box(x, edge.bottom, min(x + dash, edge.right), edge.top))
y = keepout_box.top - round(6 * micron)
write("PLL keep-out", 3.2, pya.Point(keepout_box.center().x, y), layer="keepout")

# Legend of the macro masters and the drawn layers, in the keep-out's clear space. Each
# column is centred, because the view marks the origin of a text with a dot.
roles = max(len(role) for role, _, _, _ in macro_masters.values())
names = max(len(master) for master in macro_masters)
line = min(2.2, (keepout_box.width() * dbu - 3.0) / (character_width * (roles + names + 1)))
role_width = round(character_width * roles * line * micron)
name_width = round(character_width * names * line * micron)
left = keepout_box.center().x - (role_width + name_width + round(character_width * line * micron)) // 2
y -= round(6 * micron)
for master, (role, count, width, height) in macro_masters.items():
    write(role, line, pya.Point(left + role_width // 2, y))
    write(master, line, pya.Point(left + role_width + round(character_width * line * micron) + name_width // 2, y))
    y -= round(1.7 * line * micron)
swatch = round(2.4 * micron)
pitch = round(9 * micron)
x = keepout_box.center().x - (len(drawn_layers) * pitch) // 2
y -= round(1.0 * micron)
for name in drawn_layers:
    layer = notes.layer(100 + metal_numbers[name], 0)
    sheet.shapes(layer).insert(pya.Box(x, y - swatch // 2, x + swatch, y + swatch // 2))
    write(name, line, pya.Point(x + swatch + round(2.4 * micron), y))
    x += pitch

# Pins: a tick per pin outside the edge, a bar over the group and its name patterns
tick = round(1.6 * micron)
bar = round(0.5 * micron)
tick_width = round(0.45 * micron)
pin_text = 3.2
offset = tick + bar + round((2.4 + pin_text / 2) * micron)
for side, found_pins in pins.items():
    shapes = sheet.shapes(note_layers[side])
    along = []
    for name, box in found_pins:
        if side in ("west", "east"):
            centre = box.center().y
            x0 = die.left - tick if side == "west" else die.right
            shapes.insert(pya.Box(x0, centre - tick_width // 2, x0 + tick, centre + tick_width // 2))
        else:
            centre = box.center().x
            y0 = die.bottom - tick if side == "south" else die.top
            shapes.insert(pya.Box(centre - tick_width // 2, y0, centre + tick_width // 2, y0 + tick))
        along.append(centre)
    low = min(along) - tick_width
    high = max(along) + tick_width
    text = " ".join(name_patterns([name for name, _ in found_pins])) + f"  {side} ({len(found_pins)})"
    # Centre the name on its group, but keep it within the edge
    half = round(character_width * len(text) * pin_text * micron) // 2
    if side in ("west", "east"):
        middle = min(max((low + high) // 2, die.bottom + half), die.top - half)
    else:
        middle = min(max((low + high) // 2, die.left + half), die.right - half)
    if side == "west":
        shapes.insert(pya.Box(die.left - tick - bar, low, die.left - tick, high))
        write(text, pin_text, pya.Point(die.left - offset, middle), layer=side, vertical=True)
    elif side == "east":
        shapes.insert(pya.Box(die.right + tick, low, die.right + tick + bar, high))
        write(text, pin_text, pya.Point(die.right + offset, middle), layer=side, vertical=True)
    elif side == "north":
        shapes.insert(pya.Box(low, die.top + tick, high, die.top + tick + bar))
        write(text, pin_text, pya.Point(middle, die.top + offset), layer=side)
    else:
        shapes.insert(pya.Box(low, die.bottom - tick - bar, high, die.bottom - tick))
        write(text, pin_text, pya.Point(middle, die.bottom - offset), layer=side)

# Layer list: the view draws later entries over earlier ones
notes_index = view.show_layout(notes, True)
view.clear_layers()


def add_layer(source, color, name):
    props = pya.LayerPropertiesNode()
    props.source = source
    props.name = name
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)


for name in drawn_layers:
    add_layer(f"{metal_numbers[name]}/0@{gds_index + 1}", metal_colors[name], name)
for name in drawn_layers:
    add_layer(f"{100 + metal_numbers[name]}/0@{notes_index + 1}", metal_colors[name], f"{name} swatch")
for name in ["die", "macro", "keepout", "west", "east", "north", "south", "text"]:
    add_layer(f"{note_numbers[name]}/0@{notes_index + 1}", note_colors[name], name)

view.set_config("text-visible", "false")
view.max_hier()
margin = round(10 * micron)
window = die.enlarged(margin, margin).to_dtype(dbu)
scale = size / window.width()
picture = view.get_pixels_with_options(size, size, 0, 1, 0, window)

picture.write_png(png_file)
print(f"wrote {png_name} ({size} x {size}, {os.path.getsize(png_file) // 1024} kB) from {gds_name}")
