# ============================================================================
# eco_picture.py    metal change picture: used spares and rerouted nets
# ============================================================================

# KLayout ignores sys.exit in a script, so every fault raises instead.
# klayout -z -r flow/eco_picture.py -rd design=DEF -rd lefs="LEF ..."
#         -rd nets=TXT -rd picture=PNG [-rd zoom=PNG] -rd width=PIXELS

import os
import re
import sys

import pya

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import compare_nets  # noqa: E402

colours = {
    "listed":    0xd62728,
    "neighbour": 0x1f4fd6,
    "left":      0x2ca02c,
    "used":      0xff8c00,
    "spare":     0xf0c8ea,
    "cell":      0xdedede,
    "sram":      0xf0f0f0,
    "frame":     0x606060,
}

physical_masters = re.compile(r"sg13g2_(fill|decap|antennanp)")
spare_name = re.compile(r"^spare_(g\d+|revision)_")

zoom_file = globals().get("zoom", "")

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

masters = {}
for path in lefs.split():
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                name = words[1]
                masters[name] = {"class": "", "size": None}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

with open(design) as stream:
    text = stream.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in
       re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

cells = {}
macros = []
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
if section is None:
    raise RuntimeError(f"{design} has no COMPONENTS section")
for match in re.finditer(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)",
                         section.group(1), re.M):
    name, master, x, y, orientation = match.groups()
    if physical_masters.match(master):
        continue
    if master not in masters or masters[master]["size"] is None:
        raise RuntimeError(f"no LEF size for {master}")
    cell_width, cell_height = masters[master]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    x, y = float(x) / units, float(y) / units
    box = (x, y, x + cell_width, y + cell_height)
    name = compare_nets.unescape(name)
    if masters[master]["class"] == "BLOCK":
        macros.append((name, box))
    else:
        cells[name] = box
del text

routing, _ = compare_nets.read_nets(design)

# ----------------------------------------------------------------------------
# Net report
# ----------------------------------------------------------------------------

kinds = {}
statuses = {}
pin_changes = []
with open(nets) as report:
    table = None
    for line in report:
        words = line.split()
        if not words:
            table = None
        elif words[0] in ("nets", "cells") and len(words) == 1:
            table = words[0]
        elif table and words[0] in ("net", "cell"):
            continue
        elif table == "nets":
            statuses[words[0]] = words[1]
            kinds[words[0]] = words[2]
        elif table == "cells":
            pin_changes.append(tuple(None if word == "-" else word for word in words[:4]))
if not kinds:
    raise RuntimeError(f"{nets} lists no rerouted net")

wires = {name: routing[name]["wiring"] for name in kinds if name in routing}

# A spare is used when one of its pins joins a net other than its group's ties.
used = set()
for cell, pin, before, after in pin_changes:
    if spare_name.match(cell) and after and not after.startswith("spare_"):
        used.add(cell)
reconnected = {cell for cell, _, _, _ in pin_changes if not spare_name.match(cell)}
spares = {name for name in cells if spare_name.match(name)}

clusters = {}
for cell in sorted(used):
    clusters.setdefault(spare_name.match(cell).group(1), []).append(cell)

# ----------------------------------------------------------------------------
# Zoom windows
# ----------------------------------------------------------------------------

def bounds(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def wiring_boxes(wiring):
    boxes = [(min(low[0], high[0]) / units, min(low[1], high[1]) / units,
              max(low[0], high[0]) / units, max(low[1], high[1]) / units)
             for _, low, high, _ in wiring["wires"]]
    return boxes + [(x / units, y / units, x / units, y / units) for _, _, (x, y) in wiring["vias"]]


# Each group's window holds its used spares, the cells that their nets
# reconnect, and the wires of the nets that the change creates. A group with
# more than two used spares also gets a close-up of its cells alone.
windows = []
for group, members in sorted(clusters.items(), key=lambda item: -len(item[1])):
    touched = {net for cell, _, before, after in pin_changes if cell in members
               for net in (before, after) if net and not net.startswith("spare_")}
    partners = {cell for cell, _, before, after in pin_changes
                if cell in reconnected and ({before, after} & touched)}
    boxes = [cells[cell] for cell in members + sorted(partners)]
    for net in touched:
        if statuses.get(net) == "added":
            boxes += wiring_boxes(routing[net]["wiring"])
    if len(members) > 2:
        windows.append({"title": f"spare group {group}, its cells", "group": group, "close": True,
                        "labels": members, "box": bounds([cells[cell] for cell in members])})
    windows.append({"title": f"spare group {group} and its nets", "group": group, "close": False,
                    "labels": ([] if len(members) > 2 else members) + sorted(partners),
                    "box": bounds(boxes)})
letters = "ABCDEFGHIJKL"
for letter, window in zip(letters, windows):
    window["letter"] = letter

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

def pen(colour, line_width, style=pya.Qt.SolidLine):
    line = pya.QPen(pya.QColor(colour))
    line.setWidthF(line_width)
    line.setStyle(style)
    return line


class View:
    def __init__(self, painter, box, left, top, scale):
        self.painter, self.box, self.left, self.top, self.scale = painter, box, left, top, scale

    def point(self, x, y):
        return pya.QPointF(self.left + (x - self.box[0]) * self.scale,
                           self.top + (self.box[3] - y) * self.scale)

    def rectangle(self, box):
        return pya.QRectF(self.left + (box[0] - self.box[0]) * self.scale,
                          self.top + (self.box[3] - box[3]) * self.scale,
                          (box[2] - box[0]) * self.scale, (box[3] - box[1]) * self.scale)

    def visible(self, box, slack=0.0):
        return (box[2] >= self.box[0] - slack and box[0] <= self.box[2] + slack
                and box[3] >= self.box[1] - slack and box[1] <= self.box[3] + slack)


def draw_layout(view, wire_width, grow, cell_outline):
    painter = view.painter
    painter.setClipRect(view.rectangle(view.box))

    # Logic, SRAMs and unused spares
    painter.setPen(pen(0xffffff, 0.6) if cell_outline else pya.QPen(pya.Qt.NoPen))
    painter.setBrush(pya.QBrush(pya.QColor(colours["cell"])))
    for name, box in cells.items():
        if name not in spares and view.visible(box):
            painter.drawRect(view.rectangle(box))
    painter.setBrush(pya.QBrush(pya.QColor(colours["spare"])))
    for name in spares - used:
        box = cells[name]
        if view.visible(box, grow):
            painter.drawRect(view.rectangle((box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow)))
    painter.setPen(pen(0xb0b0b0, 1.0))
    painter.setBrush(pya.QBrush(pya.QColor(colours["sram"])))
    painter.setFont(pya.QFont("DejaVu Sans", 13))
    for name, box in macros:
        if view.visible(box):
            painter.drawRect(view.rectangle(box))
            painter.drawText(view.rectangle(box), pya.Qt.AlignCenter.to_i(), name.split(".")[0])

    # Wires, neighbours first so that the change list's nets lie on top
    for kind in ("neighbour", "left", "listed"):
        colour = colours[kind]
        painter.setPen(pen(colour, wire_width))
        for name, wiring in wires.items():
            if kinds[name] != kind:
                continue
            for _, low, high, _ in wiring["wires"]:
                painter.drawLine(view.point(low[0] / units, low[1] / units),
                                 view.point(high[0] / units, high[1] / units))
        painter.setPen(pya.QPen(pya.Qt.NoPen))
        painter.setBrush(pya.QBrush(pya.QColor(colour)))
        for name, wiring in wires.items():
            if kinds[name] != kind:
                continue
            for _, _, (x, y) in wiring["vias"]:
                centre = view.point(x / units, y / units)
                painter.drawRect(pya.QRectF(centre.x - wire_width, centre.y - wire_width,
                                            2 * wire_width, 2 * wire_width))

    # Used spares over everything, and the logic cells that they drive
    painter.setPen(pen(0x000000, 1.0))
    painter.setBrush(pya.QBrush(pya.QColor(colours["used"])))
    for name in used:
        box = cells[name]
        painter.drawRect(view.rectangle((box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow)))
    painter.setPen(pen(0x000000, 1.5))
    painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
    for name in reconnected:
        box = cells[name]
        painter.drawRect(view.rectangle((box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow)))
    painter.setClipping(False)


def draw_label(painter, anchor, position, label, image_box):
    flags = pya.Qt.AlignLeft.to_i() | pya.Qt.AlignVCenter.to_i()
    bound = painter.boundingRect(pya.QRectF(position.x, position.y - 10, 600, 20), flags, label)
    shift = min(0.0, image_box[2] - bound.right - 4) + max(0.0, image_box[0] - bound.left + 4)
    bound.translate(shift, 0)
    painter.setPen(pen(0x000000, 0.8))
    painter.drawLine(anchor, pya.QPointF(bound.left if bound.left > anchor.x else bound.right, bound.center().y))
    painter.fillRect(bound.adjusted(-3, -1, 3, 1), pya.QColor(0xffffff))
    painter.drawText(bound, flags, label)


def draw_legend(painter, left, top, width, columns):
    items = [
        ("listed", "line", "nets of the change list"),
        ("neighbour", "line", "nets that the router moved"),
        ("left", "line", "tie nets that lost a moved pin"),
        ("used", "box", "spare cells used by the change"),
        ("spare", "box", "unused spare cells"),
        ("cell", "box", "logic cells"),
        (None, "outline", "logic cells reconnected"),
    ]
    column_width = width / columns
    painter.setFont(pya.QFont("DejaVu Sans", 12))
    for index, (kind, mark, label) in enumerate(items):
        x = left + (index % columns) * column_width
        y = top + (index // columns) * 26
        if mark == "line":
            painter.setPen(pen(colours[kind], 3.0))
            painter.drawLine(pya.QPointF(x, y + 13), pya.QPointF(x + 26, y + 13))
        else:
            painter.setPen(pen(0x000000, 1.0 if mark == "box" else 1.5))
            painter.setBrush(pya.QBrush(pya.QColor(colours[kind])) if kind else pya.QBrush(pya.Qt.NoBrush))
            painter.drawRect(pya.QRectF(x + 4, y + 5, 18, 16))
        painter.setPen(pen(0x000000, 1.0))
        painter.drawText(pya.QPointF(x + 34, y + 18), label)
    return top + ((len(items) + columns - 1) // columns) * 26


def short_names(members):
    group = spare_name.match(members[0]).group(0)
    return group.rstrip("_") + ": " + " ".join(member[len(group):] for member in members)


# ----------------------------------------------------------------------------
# Whole block
# ----------------------------------------------------------------------------

margin = 20
image_width = int(width)
scale = (image_width - 2 * margin) / (die[2] - die[0])
die_height = (die[3] - die[1]) * scale
image_height = int(die_height + 2 * margin + 90)

image = pya.QImage(image_width, image_height, pya.QImage.Format_RGB32)
image.fill(0xffffff)
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
view = View(painter, die, margin, margin, scale)

painter.setPen(pen(0x000000, 1.0))
painter.drawRect(view.rectangle(die))
draw_layout(view, 2.5, 5.0, False)

# Zoom windows, lettered, and one label for each group of used spares
painter.setFont(pya.QFont("DejaVu Sans", 12))
die_box = (margin, margin, image_width - margin, margin + die_height)
for window in windows:
    if window["close"]:
        continue
    box = window["box"]
    members = clusters[window["group"]]
    letter = " ".join(other["letter"] for other in windows if other["group"] == window["group"])
    outline = view.rectangle((box[0] - 15, box[1] - 15, box[2] + 15, box[3] + 15))
    painter.setPen(pen(0x000000, 1.2, pya.Qt.DashLine))
    painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
    painter.drawRect(outline)
    below = outline.bottom + 24 < die_box[3]
    anchor = pya.QPointF(outline.left, outline.bottom if below else outline.top)
    position = pya.QPointF(outline.left, anchor.y + 18 if below else anchor.y - 18)
    draw_label(painter, anchor, position, f"{letter}  {short_names(members)}", die_box)

draw_legend(painter, margin, margin + die_height + 2 * margin, image_width - 2 * margin, 4)
painter.end()
if not image.save(picture, "PNG"):
    raise RuntimeError(f"could not write {picture}")
print(f"eco picture: wrote {picture}, {image_width} x {image_height} pixels, {len(wires)} nets, "
      f"{len(used)} used spares")

# ----------------------------------------------------------------------------
# Zoom on each group of used spares
# ----------------------------------------------------------------------------

if zoom_file:
    panel_columns = 2
    panel_rows = (len(windows) + panel_columns - 1) // panel_columns
    panel_width = (image_width - (panel_columns + 1) * margin) / panel_columns
    panel_height = panel_width * 0.6
    title_height = 26
    legend_height = 0 if len(windows) % panel_columns else 90
    image_height = int(panel_rows * (panel_height + title_height + margin) + margin + legend_height)
    image = pya.QImage(image_width, image_height, pya.QImage.Format_RGB32)
    image.fill(0xffffff)
    painter = pya.QPainter(image)
    painter.setRenderHint(pya.QPainter.Antialiasing, True)

    for index, window in enumerate(windows):
        left = margin + (index % panel_columns) * (panel_width + margin)
        top = margin + (index // panel_columns) * (panel_height + title_height + margin) + title_height

        # Pad the window and widen it to the panel's shape
        pad = 6 if window["close"] else 12
        box = window["box"]
        box = (box[0] - pad, box[1] - pad, box[2] + pad, box[3] + pad)
        span = max((box[2] - box[0]) / panel_width, (box[3] - box[1]) / panel_height)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        box = (centre[0] - span * panel_width / 2, centre[1] - span * panel_height / 2,
               centre[0] + span * panel_width / 2, centre[1] + span * panel_height / 2)
        view = View(painter, box, left, top, 1.0 / span)
        draw_layout(view, 4.0 if window["close"] else 2.5, 0.0, True)

        painter.setPen(pen(colours["frame"], 1.0))
        painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
        painter.drawRect(view.rectangle(box))
        painter.setFont(pya.QFont("DejaVu Sans", 13))
        painter.setPen(pen(0x000000, 1.0))
        painter.drawText(pya.QPointF(left, top - 8),
                         f"{window['letter']}  {window['title']}, {box[2] - box[0]:.0f} x {box[3] - box[1]:.0f} um")

        # Labels stacked above the cells, each one line higher than the last
        painter.setFont(pya.QFont("DejaVu Sans", 11))
        labelled = sorted(window["labels"], key=lambda name: (cells[name][0], cells[name][1]))
        panel = (left, top, left + panel_width, top + panel_height)
        painter.setClipRect(pya.QRectF(left, top, panel_width, panel_height))
        for order, name in enumerate(labelled):
            cell = cells[name]
            anchor = view.point((cell[0] + cell[2]) / 2, cell[3])
            rise = 18 * (order % 6 + 1)
            position = pya.QPointF(anchor.x + 6, anchor.y - rise)
            if position.y < top + 12:
                anchor = view.point((cell[0] + cell[2]) / 2, cell[1])
                position = pya.QPointF(anchor.x + 6, anchor.y + rise)
            draw_label(painter, anchor, position, name, panel)
        if not window["close"] and len(clusters[window["group"]]) > 2:
            members = clusters[window["group"]]
            group_box = bounds([cells[cell] for cell in members])
            anchor = view.point(group_box[2], group_box[3])
            draw_label(painter, anchor, pya.QPointF(anchor.x + 20, anchor.y - 40), short_names(members), panel)
        painter.setClipping(False)

    # The legend takes a free panel, or a line below the last row
    if len(windows) % panel_columns:
        index = len(windows)
        left = margin + (index % panel_columns) * (panel_width + margin)
        top = margin + (index // panel_columns) * (panel_height + title_height + margin) + title_height
        draw_legend(painter, left + 20, top + 20, panel_width, 1)
    else:
        draw_legend(painter, margin, image_height - 80, image_width - 2 * margin, 4)
    painter.end()
    if not image.save(zoom_file, "PNG"):
        raise RuntimeError(f"could not write {zoom_file}")
    print(f"eco picture: wrote {zoom_file}, {image_width} x {image_height} pixels, {len(windows)} windows")
