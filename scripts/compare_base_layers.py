# ============================================================================
# compare_base_layers.py    XOR of the base layers of two GDS files
# ============================================================================

# klayout -zz -r scripts/compare_base_layers.py -rd before=GDS -rd after=GDS
#         -rd top=pansharp -rd layers=LYP -rd report=TXT -rd threads=N
#
# A metal-only change may touch the interconnect stack alone: Metal1 to
# Metal5, TopMetal1 and TopMetal2, Via1 to Via4, TopVia1 and TopVia2, every
# datatype of them (drawing, pin, text, filler and the rest). Every other
# layer and datatype found in either file is a base layer and must be equal,
# fill included. Names come from the kit's layer table, and a layer that the
# table does not name is compared as a base layer too.

import re
import time

import pya

INTERCONNECT = {f"Metal{n}" for n in range(1, 6)} | {f"Via{n}" for n in range(1, 5)} \
    | {"TopMetal1", "TopMetal2", "TopVia1", "TopVia2"}

# Flat XOR in square tiles (um) on several threads
TILE = 400.0

started = time.time()

# ----------------------------------------------------------------------------
# Layer table
# ----------------------------------------------------------------------------

with open(layers) as handle:
    table = handle.read()
names = {}
for entry in re.findall(r"<properties>(.*?)</properties>", table, re.S):
    name = re.search(r"<name>([^<]*)</name>", entry)
    source = re.search(r"<source>\s*(\d+)/(\d+)", entry)
    if name and source:
        names.setdefault((int(source.group(1)), int(source.group(2))), name.group(1))
interconnect = {number for (number, _), name in names.items() if name.split(".")[0] in INTERCONNECT}
if len(interconnect) != len(INTERCONNECT):
    raise RuntimeError(f"{layers} names {len(interconnect)} interconnect layers, not {len(INTERCONNECT)}")

# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------

def load(path):
    layout = pya.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        raise RuntimeError(f"{path} has no cell {top}")
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found[(info.layer, info.datatype)] = index
    return layout, cell, found


layout_a, top_a, layers_a = load(before)
layout_b, top_b, layers_b = load(after)
if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
    raise RuntimeError(f"database units differ: {layout_a.dbu} and {layout_b.dbu}")
dbu = layout_a.dbu
print(f"base layers: read both files, {time.time() - started:.0f} s", flush=True)

base = sorted(key for key in set(layers_a) | set(layers_b) if key[0] not in interconnect)
skipped = sorted(key for key in set(layers_a) | set(layers_b) if key[0] in interconnect)


# Polygons and boxes are counted, and texts are compared by string and
# place, since the XOR sees no text.
def shapes_and_texts(layout, cell, index):
    count = 0
    texts = []
    if index is None:
        return count, texts
    shapes = pya.RecursiveShapeIterator(layout, cell, index)
    while not shapes.at_end():
        shape = shapes.shape()
        if shape.is_text():
            text = shape.text.transformed(shapes.trans())
            texts.append((text.string, text.x, text.y))
        else:
            count += 1
        shapes.next()
    return count, sorted(texts)


def index_in(layout, found, key):
    if key not in found:
        found[key] = layout.layer(key[0], key[1])
    return found[key]


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

rows = []
failed = []
for key in base:
    count_a, texts_a = shapes_and_texts(layout_a, top_a, layers_a.get(key))
    count_b, texts_b = shapes_and_texts(layout_b, top_b, layers_b.get(key))

    difference = pya.Region()
    processor = pya.TilingProcessor()
    processor.input("a", layout_a, top_a.cell_index(), index_in(layout_a, layers_a, key))
    processor.input("b", layout_b, top_b.cell_index(), index_in(layout_b, layers_b, key))
    processor.output("x", difference)
    processor.tile_size(TILE, TILE)
    processor.dbu = dbu
    processor.threads = int(threads)
    processor.queue("_output(x, a ^ b)")
    processor.execute(f"xor {key[0]}/{key[1]}")
    difference.merge()

    shapes = difference.count()
    area = difference.area() * dbu * dbu
    verdict = "equal" if shapes == 0 and count_a == count_b and texts_a == texts_b else "DIFFERENT"
    if verdict != "equal":
        failed.append(key)
    name = names.get(key, "unnamed")
    rows.append(f"{name:<20} {key[0]:>4}/{key[1]:<3} {count_a:>10} {count_b:>10} {len(texts_a):>7} {len(texts_b):>7}"
                f" {shapes:>8} {area:>12.3f}  {verdict}")
    print(f"base layers: {name} {key[0]}/{key[1]} {verdict}, {time.time() - started:.0f} s", flush=True)

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

lines = [
    f"before  {before}",
    f"after   {after}",
    "",
    f"{'layer':<20} {'number':>8} {'before':>10} {'after':>10} {'texts':>7} {'after':>7} {'xor':>8} {'xor um2':>12}"
    "  verdict",
    *rows,
    "",
    "not compared (interconnect): " + " ".join(f"{names.get(key, 'unnamed')} {key[0]}/{key[1]}" for key in skipped),
    "",
]
if not base:
    lines.append("FAIL: neither file holds a base layer")
elif failed:
    lines.append(f"FAIL: {len(failed)} of {len(base)} base layers differ: "
                 + " ".join(f"{names.get(key, 'unnamed')} {key[0]}/{key[1]}" for key in failed))
else:
    lines.append(f"pass: {len(base)} base layers equal")
with open(report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(lines[-1])

if not base or failed:
    raise RuntimeError(lines[-1])
