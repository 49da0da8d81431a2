import os
import struct
import sys
import zlib

import pya


def fail(message):
    print(f"routed picture: {message}", file=sys.stderr)
    sys.exit(1)


# LAYOUT
# Signal wires keep datatype 0 and the grid's special wires take datatype 5, so that each gets its own
# colour. The partition's own DEF fills the partition's cell, whose abstract shapes are cleared first.
SIGNAL = 0
POWER = 5


def options(lefs):
    settings = pya.LoadLayoutOptions()
    settings.lefdef_config.lef_files = lefs
    settings.lefdef_config.read_lef_with_def = False
    settings.lefdef_config.macro_resolution_mode = 1
    settings.lefdef_config.produce_cell_outlines = True
    settings.lefdef_config.cell_outline_layer = "OUTLINE"
    settings.lefdef_config.routing_datatype = SIGNAL
    settings.lefdef_config.special_routing_datatype = POWER
    settings.lefdef_config.net_property_name = "net"
    settings.cell_conflict_resolution = pya.LoadLayoutOptions.AddToCell
    return settings


lefs = os.environ["LEFS"].split()
layout = pya.Layout()
layout.read(os.environ["TOP_DEF"], options(lefs + [os.environ["PART_LEF"]]))
top = layout.top_cell()
partition = layout.cell("pnc_part")
if partition is None:
    fail("the top places no partition")
partition.clear_shapes()
partition.clear_insts()
layout.read(os.environ["PART_DEF"], options(lefs))
if partition.child_instances() == 0:
    fail("the partition's DEF placed nothing in the partition")

# CELLS AND MACROS
# Each placed cell's outline, filler, tap and decap cells left out, and each macro's outline on a layer
# of its own master. A macro is any leaf cell taller than two rows.
outline = next((index for index in layout.layer_indexes() if layout.get_info(index).name == "OUTLINE"), None)
if outline is None:
    fail("the layout has no cell outlines")
cells = layout.layer(100, 0)
macros = {}
cell_count = 0
for cell in layout.each_cell():
    if cell is top or cell is partition or cell.child_instances():
        continue
    box = cell.bbox_per_layer(outline)
    if box.empty():
        continue
    if box.height() > 2 * 0.27 / layout.dbu:
        number = macros.setdefault(cell.name, 101 + len(macros))
        cell.shapes(layout.layer(number, 0)).insert(box)
    elif not cell.name.startswith(("FILLER", "TAPCELL", "DECAP")):
        cell.shapes(cells).insert(box)
        cell_count += 1
if not macros:
    fail("no macro found")

# BUMP PADS
# The pads' M9 strips, as long as a pad is tall, by rail.
pad_height = float(os.environ.get("BUMP_PAD", "16"))
pad_layers = {"VDD": layout.layer(130, 0), "VSS": layout.layer(131, 0)}
top_m9 = next((index for index in layout.layer_indexes()
               if layout.get_info(index).name == "M9" and layout.get_info(index).datatype == POWER), None)
if top_m9 is None:
    fail("the top has no M9 special wires")
strips = [shape for shape in top.shapes(top_m9).each()
          if abs(shape.dbbox().height() - pad_height) < 0.01 and shape.property("net") in pad_layers]
for shape in strips:
    top.shapes(pad_layers[shape.property("net")]).insert(shape.bbox())
if not strips:
    fail(f"no M9 strip {pad_height} um long, as a bump pad is")

partition_layer = layout.layer(120, 0)
partition.shapes(partition_layer).insert(partition.bbox_per_layer(outline))
die_layer = layout.layer(121, 0)
top.shapes(die_layer).insert(top.bbox())

# VIEW
# The die is three times as tall as it is wide, so the picture shows it turned a quarter to the left,
# north at the left. KLayout's own view rotation (global-trans) drew the image away from the box asked
# for, so the top is placed turned in a cell of its own.
picture = layout.create_cell("picture")
picture.insert(pya.CellInstArray(top.cell_index(), pya.Trans(pya.Trans.R90)))
view = pya.LayoutView()
view.show_layout(layout, False)
view.select_cell(picture.cell_index(), 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("text-visible", "false")
view.clear_layers()


def source(name, datatype):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name == name and info.datatype == datatype:
            return f"{info.layer}/{info.datatype}"
    fail(f"the layout has no {name} shapes of datatype {datatype}")


def show(source, fill, frame=None, dither=0, line=0):
    node = pya.LayerPropertiesNode()
    node.source = source
    node.fill_color = fill
    node.frame_color = fill if frame is None else frame
    node.dither_pattern = dither
    node.width = line
    view.insert_layer(view.end_layers(), node)


# Each layer listed is drawn over those before it. The top's M8 and M9 straps are tinted with a sparse
# stipple so that the cells and wires show through them, and the bump pads are drawn solid.
sparse = view.add_stipple("sparse", [0x1, 0x0, 0x4, 0x0], 4)
show("100/0", 0xb4b4b4)
for layer, colour in (("M2", 0x6f98e0), ("M3", 0x7cc06a), ("M4", 0xea8c6a), ("M5", 0x4fbcbc), ("M6", 0xe0b840),
                      ("M7", 0xc080e0)):
    show(source(layer, SIGNAL), colour)
for layer, colour in (("M5", 0x8c8c8c), ("M6", 0x707070), ("M7", 0x8a6ab0)):
    show(source(layer, POWER), colour)
for index, name in enumerate(sorted(macros)):
    show(f"{macros[name]}/0", (0x2f7f70, 0xd9822b, 0x5b7bb8)[index % 3], 0x202020, line=1)
for layer in ("M8", "M9"):
    show(source(layer, POWER), 0x202020, dither=sparse)
show("130/0", 0xd0302a)
show("131/0", 0x2350c0)
show("120/0", 0x1d2f4a, dither=1, line=2)
show("121/0", 0x000000, dither=1, line=2)

# IMAGE
width = int(os.environ.get("WIDTH", "1600"))
box = picture.dbbox()
height = int(round(width * box.height() / box.width()))
view.save_image_with_options(os.environ["IMAGE"], width, height, 0, 1, 0, box, False)

# The PNG names its generator in a text chunk after the header.
with open(os.environ["IMAGE"], "rb") as image:
    data = image.read()
text = (b"Description\0Routed pnc_top, generated by make top-routed-picture (flow/pnc_top/routed_picture.py) "
        b"from the final DEF of the top and the partition.")
chunk = struct.pack(">I", len(text)) + b"tEXt" + text + struct.pack(">I", zlib.crc32(b"tEXt" + text))
header_end = 8 + 4 + 4 + 13 + 4
with open(os.environ["IMAGE"], "wb") as image:
    image.write(data[:header_end] + chunk + data[header_end:])
print(f"routed picture: {cell_count} cell masters, macros {', '.join(sorted(macros))}, {len(strips)} pad strips, "
      f"{width} x {height} pixels, {os.environ['IMAGE']}")
