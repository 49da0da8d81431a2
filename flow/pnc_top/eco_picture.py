import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import fail, macro_sizes, placed, read_def  # noqa: E402

# NEW CELLS
added = {}
with open(os.environ["NEW_CELLS"]) as listing:
    for line in listing:
        words = line.split()
        if words:
            added[words[0].strip("{}").replace("\\", "")] = words[1]
if not added:
    fail("no new cells listed")

# PLACEMENTS
sizes = macro_sizes(os.environ["LEFS"].split())
masters = {name for name in sizes if not name.startswith(("FILLER", "DECAP", "TAPCELL"))}
die, places, _ = read_def(os.environ["DEF"], masters, set())
partitions = []
cells = []
for name, master, x, y, orientation in places:
    box = placed(sizes[master], x, y, orientation) * sizes[master]
    if master == "pnc_part":
        partitions.append(box)
    else:
        cells.append((name.replace("\\", ""), master, box))
if len(partitions) != 4:
    fail(f"{len(partitions)} partitions, not four")
missing = set(added) - {name for name, _, _ in cells}
if missing:
    fail(f"{len(missing)} new cells are not in the DEF, such as {sorted(missing)[0]}")

# STRIPE
partitions.sort(key=lambda box: box.bottom)
gaps = [(upper.bottom - lower.top, lower.top, upper.bottom) for lower, upper in zip(partitions, partitions[1:])]
_, bottom, top = max(gaps)
view = pya.DBox(die.left, bottom, die.right, top)

# DRAWING
scale = float(os.environ.get("WIDTH", "900")) / view.width()
margin = 10
title = 24
legend = 24
width = int(view.width() * scale) + 2 * margin
height = int(view.height() * scale) + title + legend + margin
image = pya.QImage(width, height, pya.QImage.Format_RGB32)
image.fill(pya.QColor(255, 255, 255))
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)


def area(box):
    return pya.QRectF(margin + (box.left - view.left) * scale, title + (view.top - box.top) * scale,
                      max(box.width() * scale, 1.5), max(box.height() * scale, 1.5))


def draw(box, rgb, outline=None):
    painter.setBrush(pya.QBrush(pya.QColor((rgb >> 16) & 255, (rgb >> 8) & 255, rgb & 255)))
    if outline is None:
        painter.setPen(pya.QPen(pya.Qt.NoPen))
    else:
        stroke = pya.QPen(pya.QColor((outline >> 16) & 255, (outline >> 8) & 255, outline & 255))
        stroke.setWidthF(1.2)
        painter.setPen(stroke)
    painter.drawRect(area(box))


def text(words, x, y, rgb=0x202020, size=13, bold=False):
    font = pya.QFont("DejaVu Sans")
    font.setPixelSize(size)
    font.setBold(bold)
    painter.setFont(font)
    painter.setPen(pya.QPen(pya.QColor((rgb >> 16) & 255, (rgb >> 8) & 255, rgb & 255)))
    painter.drawText(pya.QPointF(x, y), words)


draw(view, 0xf7ecd2, 0x806040)
KINDS = [("released cells", 0xb8b8b8), ("new logic", 0xc0392b), ("new flops", 0x1f5fa8), ("new buffers", 0xe08a1e)]
for name, master, box in cells:
    if box.top <= view.bottom or box.bottom >= view.top or name in added:
        continue
    draw(box, KINDS[0][1])
shown = 0
for name, master, box in cells:
    if name not in added:
        continue
    kind = 2 if master.startswith("SDF") else 3 if name.startswith(("hold", "load_slew", "rebuffer")) else 1
    draw(box.enlarged(0.6, 0.3), KINDS[kind][1], 0x000000)
    shown += 1
text(f"Release 1.1 counter-clear ECO: the stripe, {view.width():.1f} x {view.height():.1f} um, "
     f"{shown} new cells", margin, 17, bold=True)
x = margin
for label, rgb in KINDS:
    draw_box = pya.QRectF(x, height - legend + 4, 12, 12)
    painter.setBrush(pya.QBrush(pya.QColor((rgb >> 16) & 255, (rgb >> 8) & 255, rgb & 255)))
    painter.setPen(pya.QPen(pya.Qt.NoPen))
    painter.drawRect(draw_box)
    text(label, x + 16, height - legend + 15)
    x += 24 + 8 * len(label)
painter.end()
image.save(os.environ["IMAGE"])
print(f"eco picture: {shown} new cells of {len(added)} drawn in the stripe, {os.environ['IMAGE']}")
