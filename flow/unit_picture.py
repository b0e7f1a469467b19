# ============================================================================
# unit_picture.py    placed cells coloured by unit, with placement report
# ============================================================================

# KLayout ignores sys.exit in a script, so every fault raises instead.
# klayout -zz -r flow/unit_picture.py -rd design=DEF -rd floorplan=DEF
#         -rd lefs="LEF ..." -rd picture=PNG -rd report=TXT -rd width=PIXELS

import re

import pya

units = [
    "u_in", "u_seq", "u_ring0", "u_ring1", "u_pyr1", "u_hist", "u_pyr2",
    "u_win", "u_regr", "u_csum", "u_exp0", "u_exp1", "u_exp2", "u_expn",
    "u_gain", "u_inj", "u_regs",
]
top_level = "top level"
clock_tree = "clock tree"
repair = "repair buffers"
spare = "spare cells"
groups = units + [top_level, clock_tree, repair, spare]

# One colour a group, far enough apart to tell neighbours from each other
colours = {
    "u_in":      0x1f77b4,
    "u_seq":     0xff7f0e,
    "u_ring0":   0x8c564b,
    "u_ring1":   0xc49c94,
    "u_pyr1":    0x2ca02c,
    "u_hist":    0x98df8a,
    "u_pyr2":    0x17becf,
    "u_win":     0x9edae5,
    "u_regr":    0x9467bd,
    "u_csum":    0xc5b0d5,
    "u_exp0":    0xbcbd22,
    "u_exp1":    0xdbdb8d,
    "u_exp2":    0x7f7f00,
    "u_expn":    0xd62728,
    "u_gain":    0xe377c2,
    "u_inj":     0xffbb78,
    "u_regs":    0x393b79,
    top_level:   0x000000,
    clock_tree:  0x00ced1,
    repair:      0x7f7f7f,
    spare:       0xff00ff,
}

physical_masters = re.compile(r"sg13g2_(fill|decap|antennanp)")
clock_names = re.compile(r"clk(buf|load|inv)")

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

masters = {}
site_height = None
for path in lefs.split():
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2:
                name = words[1]
                masters[name] = {"class": "", "size": None}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
if "CoreSite" not in masters:
    raise RuntimeError("no CoreSite in the LEF files")
site_height = masters["CoreSite"]["size"][1]


def read_def(path, placed=True):
    with open(path) as stream:
        text = stream.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in
           re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+) \S+ ;",
                             text, re.M):
        x, y, count, step = match.groups()
        x, y, step = float(x) / scale, float(y) / scale, float(step) / scale
        rows.append((x, y, x + int(count) * step, y + site_height))
    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for match in re.finditer(r"^\s*- (\S+) (\S+)([^;]*);", section.group(1), re.M):
        name, master, fields = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", fields)
        if place is None and not placed:
            continue
        if place is None:
            raise RuntimeError(f"component {name} is not placed")
        components.append((name.replace("\\", ""), master,
                           float(place.group(1)) / scale, float(place.group(2)) / scale,
                           place.group(3)))
    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if section:
        for match in re.finditer(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", section.group(1)):
            pins.append((float(match.group(1)) / scale, float(match.group(2)) / scale))
    regions = {}
    section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
    if section:
        for match in re.finditer(r"- (\S+)([^;]*);", section.group(1)):
            values = [float(value) / scale for value in re.findall(r"-?\d+", match.group(2))]
            regions[match.group(1)] = [tuple(values[index:index + 4])
                                       for index in range(0, len(values), 4)]
    return die, rows, components, pins, regions


die, rows, components, pins, _ = read_def(design)
_, _, _, _, regions = read_def(floorplan, placed=False)
if not regions:
    raise RuntimeError(f"{floorplan} holds no regions")

core = (min(row[0] for row in rows), min(row[1] for row in rows),
        max(row[2] for row in rows), max(row[3] for row in rows))

# ----------------------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------------------

def group_of(name):
    if name.startswith("spare_"):
        return spare
    unit = re.split(r"[./]", name, maxsplit=1)[0]
    if unit in units:
        return unit
    if clock_names.match(name):
        return clock_tree
    if unit.startswith("u_") or name.startswith("_"):
        return top_level
    return repair


cells = []
macros = []
for name, master, x, y, orientation in components:
    if master not in masters or masters[master]["size"] is None:
        raise RuntimeError(f"no LEF size for {master}")
    cell_width, cell_height = masters[master]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    box = (x, y, x + cell_width, y + cell_height)
    if masters[master]["class"] == "BLOCK":
        macros.append((name.split(".")[0], box))
    elif not physical_masters.match(master):
        cells.append((group_of(name), box))

# ----------------------------------------------------------------------------
# Zones
# ----------------------------------------------------------------------------

# Zones follow the SRAM rows and columns, and the east edge of band B's
# region splits the east column into the reach of the bands and the rest.
columns = sorted({box[0] for _, box in macros})
floors = sorted({box[1] for _, box in macros})
if len(columns) != 2 or len(floors) != 4:
    raise RuntimeError(f"expected SRAMs in 2 columns and 4 rows, found {len(columns)} and {len(floors)}")
sram_width = macros[0][1][2] - macros[0][1][0]
sram_height = macros[0][1][3] - macros[0][1][1]
reach = max(box[2] for box in regions["band_b"])

x_cuts = [core[0], columns[0], columns[0] + sram_width, columns[1],
          columns[1] + sram_width, reach, core[2]]
x_names = ["west channel", "west SRAMs", "spine", "east SRAMs", "band reach", "east column"]
y_cuts = [core[1], floors[0] + sram_height, floors[1], floors[2] + sram_height, floors[3], core[3]]
y_names = ["bottom SRAMs", "band B", "middle SRAMs", "band A", "top SRAMs"]


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(width, 0.0) * max(height, 0.0)


def zone_of(box):
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    column = max(index for index in range(len(x_names)) if x >= x_cuts[index])
    row = max(index for index in range(len(y_names)) if y >= y_cuts[index])
    return row, column


zone_cells = {}
zone_area = {}
zone_units = {}
for group, box in cells:
    zone = zone_of(box)
    zone_cells[zone] = zone_cells.get(zone, 0) + 1
    zone_area[zone] = zone_area.get(zone, 0.0) + (box[2] - box[0]) * (box[3] - box[1])
    zone_units.setdefault(zone, {})
    zone_units[zone][group] = zone_units[zone].get(group, 0) + 1

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def core_x(value):
    return value - core[0]


def core_y(value):
    return value - core[1]


with open(report, "w") as out:
    out.write(f"design    {design}\n")
    out.write(f"core      {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, "
              f"coordinates below are from its lower left corner\n\n")

    out.write("units\n")
    out.write(f"{'group':<16}{'cells':>8}{'area_um2':>12}{'x_low':>10}{'x_high':>10}"
              f"{'y_low':>10}{'y_high':>10}{'x_mid':>10}{'y_mid':>10}\n")
    for group in groups:
        boxes = [box for name, box in cells if name == group]
        if not boxes:
            out.write(f"{group:<16}{0:>8}\n")
            continue
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
        centres_x = sorted((box[0] + box[2]) / 2 for box in boxes)
        centres_y = sorted((box[1] + box[3]) / 2 for box in boxes)
        out.write(f"{group:<16}{len(boxes):>8}{area:>12.0f}"
                  f"{core_x(min(box[0] for box in boxes)):>10.0f}"
                  f"{core_x(max(box[2] for box in boxes)):>10.0f}"
                  f"{core_y(min(box[1] for box in boxes)):>10.0f}"
                  f"{core_y(max(box[3] for box in boxes)):>10.0f}"
                  f"{core_x(centres_x[len(boxes) // 2]):>10.0f}"
                  f"{core_y(centres_y[len(boxes) // 2]):>10.0f}\n")

    out.write("\nzones\n")
    out.write(f"{'row':<14}{'column':<14}{'x_low':>8}{'x_high':>8}{'y_low':>8}{'y_high':>8}"
              f"{'free_um2':>11}{'cells':>8}{'area_um2':>11}{'density':>9}  units\n")
    for row in reversed(range(len(y_names))):
        for column in range(len(x_names)):
            box = (x_cuts[column], y_cuts[row], x_cuts[column + 1], y_cuts[row + 1])
            free = (box[2] - box[0]) * (box[3] - box[1]) - sum(overlap(box, sram) for _, sram in macros)
            if free < 1.0:
                continue
            area = zone_area.get((row, column), 0.0)
            members = sorted(zone_units.get((row, column), {}).items(), key=lambda item: -item[1])
            out.write(f"{y_names[row]:<14}{x_names[column]:<14}"
                      f"{core_x(box[0]):>8.0f}{core_x(box[2]):>8.0f}"
                      f"{core_y(box[1]):>8.0f}{core_y(box[3]):>8.0f}"
                      f"{free:>11.0f}{zone_cells.get((row, column), 0):>8}{area:>11.0f}"
                      f"{100.0 * area / free:>8.1f}%  "
                      + " ".join(f"{name}:{count}" for name, count in members) + "\n")

    out.write("\nregions of the first global placement\n")
    for name, boxes in regions.items():
        free = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
        area = sum(overlap(box, cell) for _, cell in cells for box in boxes)
        out.write(f"{name:<14}{free:>11.0f} um2 {area:>11.0f} um2 of cells "
                  f"{100.0 * area / free:>6.1f}%\n")

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The die fills the width, and the legend runs in four columns below it.
margin = 20
legend_columns = 4
legend_rows = (len(groups) + 1 + legend_columns - 1) // legend_columns
line_height = 30
image_width = int(width)
scale = (image_width - 2 * margin) / (die[2] - die[0])
die_height = int(round((die[3] - die[1]) * scale))
image_height = die_height + 3 * margin + (legend_rows + 1) * line_height

image = pya.QImage(image_width, image_height, pya.QImage.Format_RGB32)
image.fill(0xffffff)
painter = pya.QPainter(image)


def rectangle(box):
    return pya.QRectF(margin + (box[0] - die[0]) * scale, margin + (die[3] - box[3]) * scale,
                      (box[2] - box[0]) * scale, (box[3] - box[1]) * scale)


def pen(colour, line_width, style):
    line = pya.QPen(pya.QColor(colour))
    line.setWidthF(line_width)
    line.setStyle(style)
    return line


painter.setPen(pen(0x000000, 1.0, pya.Qt.SolidLine))
painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
painter.drawRect(rectangle(die))
painter.setPen(pen(0x808080, 1.0, pya.Qt.SolidLine))
painter.drawRect(rectangle(core))

# Cells are drawn without an outline, so that neighbours in a row merge.
painter.setPen(pya.QPen(pya.Qt.NoPen))
for group, box in cells:
    painter.fillRect(rectangle(box), pya.QColor(colours[group]))

# Spare cells are drawn over the logic, 8 um larger each way, so that every
# group shows at the picture's scale.
painter.setPen(pen(0x000000, 0.8, pya.Qt.SolidLine))
painter.setBrush(pya.QBrush(pya.QColor(colours[spare])))
for group, box in cells:
    if group == spare:
        painter.drawRect(rectangle((box[0] - 8.0, box[1] - 8.0, box[2] + 8.0, box[3] + 8.0)))
painter.setPen(pya.QPen(pya.Qt.NoPen))

painter.setFont(pya.QFont("DejaVu Sans", 13))
painter.setPen(pen(0x606060, 1.0, pya.Qt.SolidLine))
painter.setBrush(pya.QBrush(pya.QColor(0xe0e0e0)))
for name, box in macros:
    painter.drawRect(rectangle(box))
    painter.drawText(rectangle(box), pya.Qt.AlignCenter.to_i(), name)

for x, y in pins:
    painter.fillRect(rectangle((x - 3.0, y - 3.0, x + 3.0, y + 3.0)), pya.QColor(0x000000))

painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
painter.setPen(pen(0x000000, 1.5, pya.Qt.DashLine))
for name, boxes in regions.items():
    for box in boxes:
        painter.drawRect(rectangle(box))

painter.setFont(pya.QFont("DejaVu Sans", 12))
painter.setPen(pen(0x000000, 1.0, pya.Qt.SolidLine))
for name, boxes in regions.items():
    box = max(boxes, key=lambda box: (box[2] - box[0]) * (box[3] - box[1]))
    left = margin + (box[0] - die[0]) * scale
    top = margin + (die[3] - box[3]) * scale
    label = painter.boundingRect(pya.QRectF(left + 6, top + 5, 400, 30),
                                 pya.Qt.AlignTop.to_i() | pya.Qt.AlignLeft.to_i(), name)
    painter.fillRect(label.adjusted(-3, -1, 3, 1), pya.QColor(0xffffff))
    painter.drawText(label, pya.Qt.AlignTop.to_i() | pya.Qt.AlignLeft.to_i(), name)

legend_top = margin + die_height + 2 * margin
column_width = (image_width - 2 * margin) / legend_columns
painter.setFont(pya.QFont("DejaVu Sans", 13))
painter.setPen(pen(0x000000, 1.0, pya.Qt.SolidLine))
for index, group in enumerate(groups):
    x = margin + (index // legend_rows) * column_width
    y = legend_top + (index % legend_rows) * line_height
    painter.fillRect(pya.QRectF(x, y + 6, 24, 18), pya.QColor(colours[group]))
    count = sum(1 for name, _ in cells if name == group)
    painter.drawText(pya.QPointF(x + 34, y + 21), f"{group}   {count:,} cells")
painter.setPen(pen(0x000000, 1.5, pya.Qt.DashLine))
x = margin + ((len(groups)) // legend_rows) * column_width
y = legend_top + (len(groups) % legend_rows) * line_height
painter.drawRect(pya.QRectF(x, y + 6, 24, 18))
painter.setPen(pen(0x000000, 1.0, pya.Qt.SolidLine))
painter.drawText(pya.QPointF(x + 34, y + 21), "region of the first global placement")
painter.end()

if not image.save(picture, "PNG"):
    raise RuntimeError(f"could not write {picture}")
print(f"unit picture: wrote {picture}, {image_width} x {image_height} pixels, {len(cells)} cells")
