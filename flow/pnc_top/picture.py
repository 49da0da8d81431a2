import os
import sys
import tomllib

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import fail, macro_sizes, placed, read_def  # noqa: E402

# FLOORPLAN
sizes = macro_sizes(os.environ["LEFS"].split())
for master in ("pnc_part", "fakeram7_256x34", "fakeregfile_32x46"):
    if master not in sizes:
        fail(f"no LEF gives the size of {master}")

die, top_places, top_wires = read_def(os.environ["TOP_DEF"], {"pnc_part", "fakeregfile_32x46"}, {"M7", "M9"})
part_die, part_places, _ = read_def(os.environ["PART_DEF"], {"fakeram7_256x34"}, set())
if part_die != sizes["pnc_part"]:
    fail(f"the partition's die {part_die} differs from the outline {sizes['pnc_part']} the top placed")

partitions = []
memories = []
register_files = []
for name, master, x, y, orientation in top_places:
    transform = placed(sizes[master], x, y, orientation)
    if master == "fakeregfile_32x46":
        register_files.append(transform * sizes[master])
        continue
    partitions.append((name, orientation, transform * sizes[master]))
    for _, ram, ram_x, ram_y, ram_orientation in part_places:
        memories.append((transform * placed(sizes[ram], ram_x, ram_y, ram_orientation)) * sizes[ram])
partitions.sort(key=lambda partition: -partition[2].top)

if len(partitions) != 4 or len(register_files) != 2 or len(part_places) != 8:
    fail(f"expected 4 partitions, 2 register files and 8 memories a partition, found {len(partitions)}, "
         f"{len(register_files)} and {len(part_places)}")

# The stripe is the widest gap between partitions, north to south.
gaps = [(upper[2].bottom - lower[2].top, lower[2].top, upper[2].bottom)
        for upper, lower in zip(partitions, partitions[1:])]
_, stripe_bottom, stripe_top = max(gaps)
stripe = pya.DBox(die.left, stripe_bottom, die.right, stripe_top)

# M7 CORRIDORS
# Straps that cross the stripe's middle, and the gaps in them wider than one and a half pitches.
straps = [box for _, layer, box in top_wires if layer == "M7" and box.height() > box.width()]
if not straps:
    fail("the top has no M7 straps")
middle = stripe.center().y
crossing = sorted((box for box in straps if box.bottom < middle < box.top), key=lambda box: box.left)
spacings = sorted(right.center().x - left.center().x for left, right in zip(crossing, crossing[1:]))
step = spacings[len(spacings) // 2]
corridors = []
for left, right in zip(crossing, crossing[1:]):
    if right.center().x - left.center().x < 1.5 * step:
        continue
    cut = [box for box in straps if left.right < box.center().x < right.left]
    below = [box.top for box in cut if box.top < middle]
    above = [box.bottom for box in cut if box.bottom > middle]
    if not below or not above:
        fail(f"the M7 gap at x = {left.right:.2f} to {right.left:.2f} um has no straps north and south of it")
    corridors.append(pya.DBox(left.right, max(below), right.left, min(above)))
if not corridors:
    fail("the M7 straps show no corridor")

# BUMP PADS
# A pad is a nearly square run of M9 strips of equal length, side by side on one rail.
strips = {}
for net, layer, box in top_wires:
    if layer == "M9" and box.height() > box.width():
        strips.setdefault((net, box.bottom, box.top), []).append(box)
pads = []
for (net, bottom, top), group in strips.items():
    group.sort(key=lambda box: box.left)
    runs = [[group[0]]]
    for box in group[1:]:
        if box.left - runs[-1][-1].right <= box.width():
            runs[-1].append(box)
        else:
            runs.append([box])
    for run in runs:
        pad = pya.DBox(run[0].left, bottom, run[-1].right, top)
        if len(run) > 1 and 0.75 < pad.width() / pad.height() < 1.33:
            pads.append((net, pad))

with open(os.environ["POWER_CONFIG"], "rb") as source:
    sources = tomllib.load(source)["power"]["sources"]
planned = set()
for net, points in sources.items():
    if len(points) % 5:
        fail(f"the sources of {net} are not five points to a bump")
    planned.update((net, round(x, 3), round(y, 3)) for _, x, y in points[::5])
drawn = {(net, round(pad.center().x, 3), round(pad.center().y, 3)) for net, pad in pads}
if drawn != planned:
    for net, x, y in sorted(planned - drawn):
        print(f"picture: no {net} pad at {x}, {y} um", file=sys.stderr)
    for net, x, y in sorted(drawn - planned):
        print(f"picture: {net} pad at {x}, {y} um is not a sign-off source", file=sys.stderr)
    fail("the pads differ from the sign-off bump plan")

print(f"die {die.width():.2f} x {die.height():.2f} um, partitions {len(partitions)}, memories {len(memories)}, "
      f"register files {len(register_files)}, M7 straps {len(straps)}, corridors {len(corridors)}, "
      f"pads {len(pads)}")
for corridor in corridors:
    print(f"corridor x {corridor.left:.2f} to {corridor.right:.2f} um, y {corridor.bottom:.2f} to "
          f"{corridor.top:.2f} um")

# DRAWING
scale = float(os.environ.get("WIDTH", "360")) / die.width()
margin = 8
title_height = 22
legend_height = 62
width = int(die.width() * scale) + 2 * margin
height = int(die.height() * scale) + title_height + legend_height + margin


def area(box):
    return pya.QRectF(margin + (box.left - die.left) * scale, title_height + (die.top - box.top) * scale,
                      box.width() * scale, box.height() * scale)


def colour(rgb, alpha=255):
    return pya.QColor((rgb >> 16) & 255, (rgb >> 8) & 255, rgb & 255, alpha)


def pen(rgb, line=1.0, alpha=255, dashed=False):
    stroke = pya.QPen(colour(rgb, alpha))
    stroke.setWidthF(line)
    if dashed:
        stroke.setStyle(pya.Qt.DashLine)
    return stroke


def shape(painter, box, fill, outline=None, line=1.0, fill_alpha=255, dashed=False):
    painter.setBrush(pya.QBrush(colour(fill, fill_alpha)) if fill is not None else pya.QBrush())
    painter.setPen(pen(outline, line, dashed=dashed) if outline is not None else pya.QPen(pya.Qt.NoPen))
    painter.drawRect(area(box))


def label(painter, text, x, y, rgb, size, bold=False, angle=0):
    font = pya.QFont("DejaVu Sans")
    font.setPixelSize(size)
    font.setBold(bold)
    painter.setFont(font)
    painter.setPen(pen(rgb))
    painter.save()
    painter.translate(x, y)
    painter.rotate(angle)
    painter.drawText(pya.QRectF(-100, -size, 200, 2 * size), int(pya.Qt.AlignCenter), text)
    painter.restore()


DIE = 0xf2f2f2
PARTITION = 0xdfe7f1
PARTITION_EDGE = 0x2f4b6e
STRIPE = 0xf7ecd2
MEMORY = 0x4f9a8c
REGISTER_FILE = 0xd9822b
STRAP = 0x6e6259
CORRIDOR = 0xa23cb8
RAILS = {"VDD": 0xd0302a, "VSS": 0x2350c0}

image = pya.QImage(width, height, pya.QImage.Format_RGB32)
image.fill(0xffffffff)
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)

shape(painter, die, DIE, 0x404040, 1.5)
shape(painter, stripe, STRIPE)
for _, _, box in partitions:
    shape(painter, box, PARTITION, PARTITION_EDGE, 1.5)
for box in memories:
    shape(painter, box, MEMORY, 0x2d5f56, 0.8)
for box in register_files:
    shape(painter, box, REGISTER_FILE, 0x8a4e12, 0.8)
for box in straps:
    shape(painter, box, STRAP, fill_alpha=110)
for box in corridors:
    shape(painter, box, None, CORRIDOR, 1.6, dashed=True)
for net, box in pads:
    shape(painter, box, RAILS[net], RAILS[net], 1.8, fill_alpha=70)
    label(painter, net, area(box).center().x, area(box).center().y, RAILS[net], 10, bold=True)

# LABELS
# Each partition's name sits between its first two macro columns, clear of the bump columns.
for name, orientation, box in partitions:
    edges = sorted({(memory.left, memory.right) for memory in memories if box.contains(memory.center())})
    x = margin + ((edges[0][1] + edges[1][0]) / 2 - die.left) * scale
    y = area(box).center().y
    label(painter, "P" + name.removeprefix("u_part"), x, y - 6, PARTITION_EDGE, 15, bold=True)
    if orientation != "N":
        label(painter, "mirrored", x, y + 9, PARTITION_EDGE, 10)
middle_pixel = area(stripe).center().y
stripe_x = margin + ((corridors[0].right + min(box.left for box in register_files)) / 2 - die.left) * scale
label(painter, "stripe", stripe_x, middle_pixel, 0x6b4f1d, 12, bold=True)
for box in corridors:
    label(painter, "M7 corridor", area(box).center().x, middle_pixel, CORRIDOR, 10, angle=-90)
label(painter, f"pnc_top  {die.width():.2f} x {die.height():.2f} um", width / 2, title_height / 2, 0x202020, 12,
      bold=True)

# LEGEND
entries = [("delay-line SRAM", MEMORY, 255), ("history register file", REGISTER_FILE, 255),
           ("M7 strap", STRAP, 110), ("M7 corridor", None, 0),
           ("VDD bump", RAILS["VDD"], 70), ("VSS bump", RAILS["VSS"], 70)]
font = pya.QFont("DejaVu Sans")
font.setPixelSize(11)
top = title_height + die.height() * scale + 10
for index, (text, rgb, alpha) in enumerate(entries):
    x = margin + (index % 2) * (width - 2 * margin) / 2
    y = top + (index // 2) * 17
    swatch = pya.QRectF(x, y, 18, 11)
    if rgb is None:
        painter.setBrush(pya.QBrush())
        painter.setPen(pen(CORRIDOR, 1.6, dashed=True))
    else:
        painter.setBrush(pya.QBrush(colour(rgb, alpha)))
        painter.setPen(pen(rgb, 1.2))
    painter.drawRect(swatch)
    painter.setFont(font)
    painter.setPen(pen(0x202020))
    painter.drawText(pya.QRectF(x + 24, y - 3, 150, 17), int(pya.Qt.AlignLeft) | int(pya.Qt.AlignVCenter), text)
painter.end()

image.setText("Description", "Floorplan of the routed pnc_top, generated by make top-layout-picture "
              "(flow/pnc_top/picture.py) from the final DEF of the top and the partition.")
if not image.save(os.environ["IMAGE"], "PNG"):
    fail(f"could not write {os.environ['IMAGE']}")
print(f"wrote {os.environ['IMAGE']}, {width} x {height} pixels")
