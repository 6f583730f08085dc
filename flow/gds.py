# Streams the final DEF to GDS with the kit's layer map, cells kept as instances, and
# draws the layout picture. Run as: klayout -zz -r flow/gds.py -rd build=BUILD
import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
design = "marsabit_sync"
definition = os.path.join(build, "final.def")
stream = os.path.join(build, "final.gds")
picture = os.path.join(build, "reports", "layout.png")

# The SRAM views have no layout: they stay empty cells, black boxes at sign-off
allow_empty = re.compile(r"fake(ram|regfile)_.*")

lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
for flavor in ("L", "SL", "R"):
    lefs.append(os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef"))
for master in ("fakeregfile_128x64", "fakeregfile_64x64", "fakeram_256x64"):
    lefs.append(os.path.join(platform, "lef", f"{master}.lef"))
cell_streams = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds") for flavor in ("L", "SL", "R")]

# Layer map and reader settings from the kit's technology, with absolute LEF paths so that
# no via is lost to a path counted from the DEF's folder
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(definition, options)
top_index = layout.cell(design).cell_index()

# Cells from the DEF hold only their LEF abstracts: the kit's layouts take their place
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_streams:
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(design)
top.copy_tree(layout.cell(design))

errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        if allow_empty.match(cell.name):
            print(f"empty cell {cell.name}: a macro without layout")
        else:
            print(f"ERROR: cell {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)
result.write(stream)
print(f"wrote {stream}")

# Picture of the routed layout
view = pya.LayoutView()
view.load_layout(stream, False)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()
# M4 to M7 in their own colors and the die outline; the lower layers would cover the rest
colors = {(40, 0): 0xE04040, (50, 0): 0x40C040, (60, 0): 0x4080FF, (70, 0): 0xE0C020, (235, 0): 0xFFFFFF}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    key = (node.source_layer, node.source_datatype)
    node.visible = key in colors
    if key in colors:
        node.fill_color = colors[key]
        node.frame_color = colors[key]
        node.dither_pattern = 0 if key != (235, 0) else 1
    layer.next()
view.zoom_fit()
view.save_image(picture, 900, 900)
print(f"wrote {picture}")
