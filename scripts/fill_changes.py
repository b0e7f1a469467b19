# ============================================================================
# fill_changes.py    where the metal fill of two GDS files differs
# ============================================================================

# klayout -zz -r scripts/fill_changes.py -rd before=GDS -rd after=GDS
#         -rd top=pansharp -rd report=TXT -rd threads=N
#
# A report for the run records, which judges nothing: for each metal fill
# layer (datatype 22 of Metal1 to TopMetal1), the fill shapes of each file,
# the XOR area, and the 50 um squares of the die in which the fill differs.

import time

import pya

FILL_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
FILL_DATATYPE = 22
SQUARE = 50.0
TILE = 400.0

started = time.time()


def load(path):
    layout = pya.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        raise RuntimeError(f"{path} has no cell {top}")
    return layout, cell


layout_a, top_a = load(before)
layout_b, top_b = load(after)
dbu = layout_a.dbu
die = top_a.bbox()

rows = []
changed_squares = set()
for name, number in FILL_LAYERS.items():
    index_a = layout_a.layer(number, FILL_DATATYPE)
    index_b = layout_b.layer(number, FILL_DATATYPE)
    count_a = pya.Region(top_a.begin_shapes_rec(index_a)).count()
    count_b = pya.Region(top_b.begin_shapes_rec(index_b)).count()
    if count_a == 0 and count_b == 0:
        raise RuntimeError(f"neither file holds fill on {name} {number}/{FILL_DATATYPE}")

    difference = pya.Region()
    processor = pya.TilingProcessor()
    processor.input("a", layout_a, top_a.cell_index(), index_a)
    processor.input("b", layout_b, top_b.cell_index(), index_b)
    processor.output("x", difference)
    processor.tile_size(TILE, TILE)
    processor.dbu = dbu
    processor.threads = int(threads)
    processor.queue("_output(x, a ^ b)")
    processor.execute(f"xor {name}")
    difference.merge()

    squares = set()
    for polygon in difference.each():
        box = polygon.bbox()
        for column in range(int((box.left - die.left) * dbu // SQUARE), int((box.right - die.left) * dbu // SQUARE) + 1):
            for row in range(int((box.bottom - die.bottom) * dbu // SQUARE), int((box.top - die.bottom) * dbu // SQUARE) + 1):
                squares.add((column, row))
    changed_squares |= squares
    rows.append(f"{name:<10} {number:>4}/{FILL_DATATYPE} {count_a:>9} {count_b:>9} {difference.count():>8} "
                f"{difference.area() * dbu * dbu:>11.1f} {len(squares):>8}")
    print(f"fill changes: {name} done, {time.time() - started:.0f} s", flush=True)

columns = int(die.width() * dbu // SQUARE) + 1
lines_of_squares = int(die.height() * dbu // SQUARE) + 1
total = columns * lines_of_squares

lines = [
    f"before  {before}",
    f"after   {after}",
    "",
    f"{'layer':<10} {'number':>7} {'before':>9} {'after':>9} {'xor':>8} {'xor um2':>11} {'squares':>8}",
    *rows,
    "",
    f"fill differs in {len(changed_squares)} of {total} squares of {SQUARE:.0f} um on some layer",
]
for column, row in sorted(changed_squares):
    lines.append(f"  square at x {column * SQUARE:7.0f} to {(column + 1) * SQUARE:7.0f} um,"
                 f" y {row * SQUARE:7.0f} to {(row + 1) * SQUARE:7.0f} um")
with open(report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(lines[len(rows) + 5])
