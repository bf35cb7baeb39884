# Layout picture for the README

import os

import pya

# read the layout, a GDS or a DEF with its LEFs
view = pya.LayoutView()
options = pya.LoadLayoutOptions()
if source.endswith(".def"):
    options.lefdef_config.lef_files = lefs.split(",")
    options.lefdef_config.read_lef_with_def = False
print(f"layout_picture: reading {source}")
view.load_layout(source, options, True)
view.max_hier()

# colour the layers as the kit does, and show metal from M2 up with the cells' outlines
view.load_layer_props(layer_properties)
shown = ("M2 ", "M3 ", "M4 ", "M5 ", "M6 ", "M7 ", "boundary")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = any(name in properties.name for name in shown) and "drawing" in properties.name or "boundary" in properties.name
    view.set_layer_properties(layer, properties)
    layer.next()

# draw it small and white
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(out, int(width), int(height))
print(f"layout_picture: wrote {out} ({os.path.getsize(out)} bytes)")
