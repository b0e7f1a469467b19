# ============================================================================
# eco_picture.py    cells that an ECO added and removed
# ============================================================================

# KLayout ignores sys.exit in a script, so every fault raises instead.
# klayout -z -r flow/eco_picture.py -rd design=DEF -rd start=DEF
#         -rd lefs="LEF ..." -rd registers="NAME ..." -rd picture=PNG -rd width=PIXELS
#         [-rd area="X0 Y0 X1 Y1"]

import re

import pya

physical_masters = re.compile(r"sg13g2_(fill|decap)_")

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

sizes = {}
classes = {}
for path in lefs.split():
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                name = words[1]
            elif name and words[0] == "CLASS":
                classes[name] = words[1]
            elif name and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in
           re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for match in re.finditer(r"^\s*- (\S+) (\S+)([^;]*);", section.group(1), re.M):
        name, master, fields = match.groups()
        if physical_masters.match(master):
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", fields)
        if place is None:
            raise RuntimeError(f"component {name} is not placed")
        if master not in sizes:
            raise RuntimeError(f"no LEF size for {master}")
        x, y = float(place.group(1)) / scale, float(place.group(2)) / scale
        width, height = sizes[master]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        components[name.replace("\\", "")] = (master, (x, y, x + width, y + height))
    return die, components


die, cells = read_def(design)
_, start_cells = read_def(start)
changed = {name: cells[name] for name in registers.split() if name in cells}
if len(changed) != len(registers.split()):
    raise RuntimeError(f"not every changed register of '{registers}' is in {design}")
added = {name: cell for name, cell in cells.items() if name not in start_cells}
removed = {name: cell for name, cell in start_cells.items() if name not in cells}
if not added and not removed:
    raise RuntimeError(f"{design} adds and removes no cell against {start}")

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The whole die with every cell in grey, and each added or removed cell as a
# marker large enough to see, labelled with its name and cell. With an area
# (um) the picture shows that area alone, every cell at its size.
view = die
enlarged = "area" in globals() and area != ""
if enlarged:
    view = [float(value) for value in area.split()]
margin = 20
left = 360 if enlarged else margin
image_width = int(width)
scale = (image_width - left - margin) / (view[2] - view[0])
image_height = int(round((view[3] - view[1]) * scale)) + 2 * margin + (30 if enlarged else 0)

image = pya.QImage(image_width, image_height, pya.QImage.Format_RGB32)
image.fill(0xffffff)
painter = pya.QPainter(image)


def rectangle(box):
    return pya.QRectF(left + (box[0] - view[0]) * scale, margin + (view[3] - box[3]) * scale,
                      (box[2] - box[0]) * scale, (box[3] - box[1]) * scale)


def centre(box):
    return pya.QPointF(left + ((box[0] + box[2]) / 2 - view[0]) * scale,
                       margin + (view[3] - (box[1] + box[3]) / 2) * scale)


def inside(box):
    return box[2] > view[0] and box[0] < view[2] and box[3] > view[1] and box[1] < view[3]


painter.setPen(pya.QPen(pya.QColor(0x909090)) if enlarged else pya.QPen(pya.Qt.NoPen))
for name, (master, box) in cells.items():
    if not inside(box):
        continue
    colour = 0xc8c8c8 if classes.get(master) == "BLOCK" else 0xe4e4e4
    if enlarged and name in added:
        colour = 0xf4a0a0
    painter.setBrush(pya.QBrush(pya.QColor(colour)))
    painter.drawRect(rectangle(box))

outline = pya.QPen(pya.QColor(0x000000))
painter.setPen(outline)
painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
painter.drawRect(rectangle(die))

painter.setFont(pya.QFont("DejaVu Sans", 11))

# Enlarged, every cell of the area is named in a column on the left, with a
# line to the cell, in the colour of its kind.
if enlarged:
    named = sorted(((name, master, box) for name, (master, box) in cells.items() if inside(box)),
                   key=lambda cell: (-cell[2][3], cell[2][0]))
    for name, master, box in [(name, master, box) for name, (master, box) in removed.items() if inside(box)]:
        named.append((name, master, box))
    rows = max(len(named), 1)
    step = min(22.0, (image_height - 60.0) / rows)
    for index, (name, master, box) in enumerate(named):
        colour = 0x606060
        if name in added:
            colour = 0xd62728
        elif name in removed:
            colour = 0x1f77b4
        elif name in changed:
            colour = 0x2ca02c
        y = 30 + index * step
        painter.setPen(pya.QPen(pya.QColor(colour)))
        painter.drawText(pya.QPointF(margin + 6, y), f"{name} ({master.replace('sg13g2_', '')})")
        painter.drawLine(pya.QPointF(left - 20, y - 4), centre(box))

labels = []
for kind, group, colour in (("added", added, 0xd62728), ("removed", removed, 0x1f77b4),
                            ("changed", changed, 0x2ca02c)):
    for name, (master, box) in sorted(group.items(), key=lambda item: item[1][1]):
        if not inside(box):
            continue
        if enlarged:
            painter.setPen(pya.QPen(pya.QColor(colour)))
            painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
            painter.drawRect(rectangle(box))
            continue
        point = centre(box)
        painter.setPen(pya.QPen(pya.QColor(colour)))
        painter.setBrush(pya.QBrush(pya.QColor(colour)) if kind != "removed" else pya.QBrush(pya.Qt.NoBrush))
        if kind == "changed":
            painter.drawRect(pya.QRectF(point.x - 5, point.y - 5, 10, 10))
        else:
            painter.drawEllipse(point, 5, 5)
        text = f"{name} ({master.replace('sg13g2_', '')})"
        y = point.y - 8
        while any(abs(y - other_y) < 14 and abs(point.x - other_x) < 260 for other_x, other_y in labels):
            y += 14
        labels.append((point.x, y))
        text_width = painter.boundingRect(pya.QRectF(0, 0, 2000, 40), pya.Qt.AlignLeft.to_i(), text).width
        x = point.x + 8 if point.x < image_width * 0.7 else point.x - 8 - text_width
        painter.drawText(pya.QPointF(x, y), text)

painter.setPen(pya.QPen(pya.QColor(0x000000)))
if enlarged:
    legend = (f"x {view[0]:.0f} to {view[2]:.0f} um, y {view[1]:.0f} to {view[3]:.0f} um; "
              f"added in red, removed in blue, fill left out")
else:
    legend = (f"red: {len(added)} cells added, blue ring: {len(removed)} cells removed, "
              f"green square: the {len(changed)} registers whose logic changed (fill and decap cells left out)")
painter.drawText(pya.QPointF(margin + 6, image_height - 8), legend)
painter.end()

if not image.save(picture, "PNG"):
    raise RuntimeError(f"could not write {picture}")
print(f"eco picture: wrote {picture}, {image_width} x {image_height} pixels, "
      f"{len(added)} cells added, {len(removed)} removed")
