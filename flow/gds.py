# GDS merge
#
# klayout -zz -r flow/gds.py -rd def_file=D -rd lefs="L ..." -rd cells="G ..." -rd map=M
#   -rd seal=S -rd nofill=N -rd out=O

import sys

import klayout.db as db

# Layers whose fill the kit's fill scripts leave out where a nofill shape lies
NOFILL_LAYERS = [(1, 23), (5, 23), (8, 23), (10, 23), (30, 23), (50, 23), (67, 23),
                 (126, 23), (134, 23)]


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# Read the routed layout with empty cells for the kit's views
layout = db.Layout()
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = map
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = True
lefdef.macro_resolution_mode = 2
print(f"Reading {def_file}")
layout.read(def_file, options)
top = layout.top_cell()
print(f"Top cell {top.name}, {top.child_instances()} instances")

# Fill the cells from the kit's layouts
for gds in cells.split():
    print(f"Merging {gds}")
    layout.read(gds)

# Draw the seal ring into the top cell
seal_layout = db.Layout()
seal_layout.read(seal)
seal_top = seal_layout.top_cell()
seal_cell = layout.create_cell("seal_ring_tmp")
seal_cell.copy_tree(seal_top)
instance = top.insert(db.CellInstArray(seal_cell.cell_index(), db.Trans()))
instance.flatten()
print(f"Drew the seal ring from {seal}")

# Keep fill out of the process monitor
with open(nofill) as handle:
    x0, y0, x1, y1 = (float(value) for value in handle.read().split())
box = db.DBox(x0, y0, x1, y1)
for layer, datatype in NOFILL_LAYERS:
    top.shapes(layout.layer(layer, datatype)).insert(box)
print(f"Kept fill out of {box}")

# Drop the library cells that the design does not use
used = set(top.called_cells()) | {top.cell_index()}
for cell_index in [cell.cell_index() for cell in layout.each_cell()]:
    if cell_index not in used:
        layout.delete_cell(cell_index)

# Check that every cell that the layout places has a layout
empty = [layout.cell(index).name for index in top.each_child_cell()
         if layout.cell(index).is_empty() or layout.cell(index).is_ghost_cell()]
if empty:
    fail(f"{len(empty)} cells have no layout: {' '.join(sorted(empty)[:10])}")

print(f"Writing {out}")
write_options = db.SaveLayoutOptions()
write_options.write_context_info = False
layout.write(out, write_options)
