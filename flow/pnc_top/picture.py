import os

import pya

# LAYOUT
# The merged GDS, so that the partitions show their own cells and wires.
view = pya.LayoutView()
view.load_layout(os.environ["GDS"], True)
view.load_layer_props(os.environ["LAYER_PROPERTIES"])
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

# The M8 and M9 mesh covers the whole die, so only M1 to M7 are drawn, each in a solid colour.
colours = {"M1": 0x9a9a9a, "M2": 0x3060d0, "M3": 0x30a050, "M4": 0xe08020, "M5": 0xc03030,
           "M6": 0x8040b0, "M7": 0x806040}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    words = properties.name.split()
    shown = len(words) > 4 and words[3] in colours and words[4] == "drawing"
    properties.visible = shown
    if shown:
        properties.fill_color = colours[words[3]]
        properties.frame_color = colours[words[3]]
        properties.dither_pattern = 0
    view.set_layer_properties(layers, properties)
    layers.next()

# IMAGE
box = view.active_cellview().cell.dbbox()
view.zoom_box(box)
height = int(os.environ.get("HEIGHT", "600"))
width = int(height * box.width() / box.height())
view.save_image(os.environ["IMAGE"], width, height)
