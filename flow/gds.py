# ============================================================================
# gds.py    final DEF merged with the kit's cell and SRAM GDS
# ============================================================================

# KLayout ignores sys.exit in a script, so every fault raises instead.
# klayout -zz -r flow/gds.py -rd design=DEF -rd gds=OUT -rd tech=LYT
#         -rd lefs="LEF ..." -rd cells="GDS ..." -rd top=pansharp

import os

import pya

# ----------------------------------------------------------------------------
# DEF with the kit's layer map
# ----------------------------------------------------------------------------

technology = pya.Technology()
technology.load(tech)

# The LEF files are given with full paths. The technology's own LEF list is
# read relative to the DEF's folder, and a DEF streamed from elsewhere would
# silently lose its vias.
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.map_file = os.path.join(os.path.dirname(os.path.abspath(tech)), lefdef.map_file)

layout = pya.Layout()
layout.read(design, options)
top_cell = layout.cell(top)
if top_cell is None:
    raise RuntimeError(f"the DEF has no cell {top}")

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

libraries = []
for path in cells.split():
    library = pya.Layout()
    library.read(path)
    libraries.append(library)

# Every cell that the DEF places takes its layout from the kit. The LEF
# abstract that the DEF reader made is dropped first.
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top_cell.cell_index() or cell.name.startswith("VIA_"):
        continue
    if cell.parent_cells() == 0:
        continue
    source = None
    for library in libraries:
        if library.has_cell(cell.name):
            source = library.cell(cell.name)
            break
    if source is None:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)

if missing:
    raise RuntimeError(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")

# ----------------------------------------------------------------------------
# Stream out
# ----------------------------------------------------------------------------

for cell in list(layout.top_cells()):
    if cell.cell_index() != top_cell.cell_index():
        layout.delete_cell_rec(cell.cell_index())

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
layout.write(gds, save)
print(f"gds: wrote {gds}, {top_cell.bbox().width() * layout.dbu:.2f} x "
      f"{top_cell.bbox().height() * layout.dbu:.2f} um")
