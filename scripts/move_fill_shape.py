# ============================================================================
# move_fill_shape.py    copy of a GDS with one fill shape moved
# ============================================================================

# klayout -zz -r scripts/move_fill_shape.py -rd source=GDS -rd gds=OUT
#         -rd top=pansharp -rd layer=1 -rd datatype=22 -rd step=0.48
#
# A bad input for the base-layer comparison: the first shape of the layer in
# the top cell moves right by the step (um), and nothing else changes.

import pya

layout = pya.Layout()
layout.read(source)
top_cell = layout.cell(top)
if top_cell is None:
    raise RuntimeError(f"{source} has no cell {top}")
index = layout.find_layer(int(layer), int(datatype))
if index is None or top_cell.shapes(index).is_empty():
    raise RuntimeError(f"{source} has no shape on {layer}/{datatype} in {top}")

shape = next(iter(top_cell.shapes(index).each()))
before = shape.bbox()
shape.transform(pya.Trans(int(round(float(step) / layout.dbu)), 0))
print(f"moved {layer}/{datatype} shape {before} to {shape.bbox()}")

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
layout.write(gds, save)
