# Placement picture by unit from a DEF (writes the README picture doc/images/placed.png)
# klayout -zz -r scripts/layout_picture.py -rd def_file=IN.def -rd png_file=OUT.png
import re
import pya

unit_colors = {
    "u_xcorr": 0xd95f02,
    "u_capture": 0x7570b3,
    "u_detect": 0xe7298a,
    "u_autocorr": 0x1b9e77,
    "u_ingress": 0x66a61e,
    "u_regs": 0xe6ab02,
    "u_report": 0x1f78b4,
}
other_color = 0xe4e4e4
macro_color = 0x202020

text = open(def_file).read()
scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

layout = pya.Layout()
layout.dbu = 1.0 / scale
top = layout.create_cell("picture")
layers = {}
for index, name in enumerate(["other"] + list(unit_colors) + ["macro", "die"]):
    layers[name] = layout.layer(index + 1, 0)

# One small box per placed instance, coloured by its top-level unit where its
# name keeps one (registers do, mapped logic does not)
entries = []
for entry in components.split(";"):
    found = re.search(r"- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
    if found:
        entries.append(found.groups())
for name, master, x, y, orient in entries:
    x = int(x)
    y = int(y)
    if master.startswith("fake"):
        continue
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    unit = name.split(".")[0].lstrip("\\")
    layer = layers[unit] if unit in unit_colors else layers["other"]
    top.shapes(layer).insert(pya.Box(x, y, x + int(0.8 * scale), y + int(0.27 * scale)))

# Macros as outlines from their LEF sizes
sizes = {"fakeregfile_128x64": (8.36, 33.6), "fakeregfile_64x64": (8.36, 28.0), "fakeram_256x64": (16.72, 42.0)}
for name, master, x, y, orient in entries:
    if not master.startswith("fake"):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    top.shapes(layers["macro"]).insert(pya.Box(int(x), int(y), int(x) + int(width * scale), int(y) + int(height * scale)))

top.shapes(layers["die"]).insert(pya.Box(*die))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for name, layer in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(layers).index(name) + 1}/0"
    color = unit_colors.get(name, other_color if name == "other" else macro_color)
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if name == "die" else 0
    properties.width = 2 if name in ("macro", "die") else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 480, 480)
