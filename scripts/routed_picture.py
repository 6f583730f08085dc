# Routed layout picture from the GDS, M4 to M7 (writes the README picture doc/images/routed.png)
# klayout -zz -r scripts/routed_picture.py -rd gds_file=IN.gds -rd png_file=OUT.png
import pya

# Kit GDS layers (drawing datatype 0) and the picture's colour for each
metal_layers = [
    ("M4", 40, 0xe41a1c),
    ("M5", 50, 0x4daf4a),
    ("M6", 60, 0x377eb8),
    ("M7", 70, 0xffd92f),
]
size = 1000

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds_file, True)
view.max_hier()
view.clear_layers()
layout = view.cellview(index).layout()
for name, number, color in metal_layers:
    if layout.find_layer(number, 0) is None:
        raise RuntimeError(f"{gds_file} has no {name} ({number}/0)")
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0@{index + 1}"
    props.name = name
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 0
    props.transparent = False
    view.insert_layer(view.end_layers(), props)
view.zoom_fit()
view.save_image(png_file, size, size)
print(f"wrote {png_file} from {gds_file}")
