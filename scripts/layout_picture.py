# Layout picture for the README

import os

import pya

# layers to draw, by name in a DEF or by GDS number, with their colours
STYLE = [
    ("macro", ["OUTLINE"], 0x3f3f7f, 1),
    ("cells", ["M1", "19/0"], 0x6f9f6f, 0),
    ("keep-out", ["PLACEMENT_BLK"], 0xe08a3c, 1),
    ("M6", ["M6", "22/0"], 0xbf4c4c, 0),
    ("M7", ["M7", "24/0"], 0xc9a227, 0),
]

# read the layout, a GDS or a DEF with its LEFs
layout = pya.Layout()
options = pya.LoadLayoutOptions()
if source.endswith(".def"):
    options.lefdef_config.lef_files = lefs.split(",")
    options.lefdef_config.read_lef_with_def = False
print(f"layout_picture: reading {source}")
layout.read(source, options)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.show_layout(layout, False)
view.max_hier()

# draw the chosen layers only
names = {str(layout.get_info(index)).split(" ")[0]: index for index in layout.layer_indexes()}
numbers = {f"{layout.get_info(index).layer}/{layout.get_info(index).datatype}": index for index in layout.layer_indexes()}
view.clear_layers()
for label, keys, colour, dither in STYLE:
    for key in keys:
        index = names.get(key, numbers.get(key))
        if index is None:
            continue
        properties = pya.LayerPropertiesNode()
        properties.source = f"{layout.get_info(index).layer}/{layout.get_info(index).datatype}@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = dither
        properties.name = label
        view.insert_layer(view.end_layers(), properties)
        print(f"layout_picture: {label} from {key}")
        break

# save it small
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(out, int(width), int(height))
print(f"layout_picture: wrote {out} ({os.path.getsize(out)} bytes)")
