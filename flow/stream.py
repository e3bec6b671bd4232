import sys

import pya

# design, out, lyt, lefs, gds and top come from klayout -rd.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
# LEF paths in the layer map count from the DEF's folder, so give them whole.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"stream: no cell {top} in {design}")

# Cell views from LEF are cleared and filled from the library GDS. The SRAM
# has no GDS and stays an empty black box: its LEF pins are 24 nm squares,
# which break the deck's M4 width and spacing rules.
library_cells = set()
for path in gds.split():
    library = pya.Layout()
    library.read(path)
    library_cells.update(cell.name for cell in library.each_cell())
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and cell.name in library_cells:
        cell.clear()
for path in gds.split():
    layout.read(path)

output = pya.Layout()
output.dbu = layout.dbu
copy = output.create_cell(top)
copy.copy_tree(layout.cell(top))

empty = [cell.name for cell in output.each_cell() if cell.is_empty() and cell.name != top]
for name in empty:
    print(f"stream: cell {name} has no layout")
output.write(out)
print(f"stream: wrote {out} with {output.cells()} cells")
