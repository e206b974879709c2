# Activ and GatPoly fill
#
# klayout -zz -r flow/fill.py -rd input=I -rd output=O

import sys
import time

import klayout.db as db

# Fill tile of 4.6 x 4.8 um: one Activ square, two GatPoly bars across it
TILE = (4.6, 4.8)
ACTIV_FILL = (1, 22)
ACTIV_BOX = (0.6, 0.6, 4.0, 4.2)
GATPOLY_FILL = (5, 22)
GATPOLY_BOXES = [(0.4, 0.8, 4.2, 2.0), (0.4, 2.8, 4.2, 4.0)]

# Keep-outs
# Every cell's outline holds its own wells and devices. Shapes drawn in the top cell
# (the seal ring) keep the same distance, which covers the kit's largest one, 1.1 um
# from GatPoly, Cont and NWell.
MARGIN = 1.2
SEAL = (39, 0)
NOFILL = [(1, 23), (5, 23)]
DRAWN = [(1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0),
         (46, 21)]


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def region_of(layout, cell, layer_datatype):
    index = layout.find_layer(*layer_datatype)
    if index is None:
        return db.Region()
    return db.Region(cell.shapes(index))


# Copy the shapes of every placement of a cell into the top cell and delete the cell
def flatten_into_top(layout, top, index):
    cell = layout.cell(index)
    layers = [layer for layer in layout.layer_indexes() if not cell.shapes(layer).is_empty()]
    count = 0
    for instance in top.each_inst():
        if instance.cell_index != index:
            continue
        for trans in instance.cell_inst.each_cplx_trans():
            for layer in layers:
                top.shapes(layer).insert(cell.shapes(layer), trans)
            count += 1
    layout.delete_cell(index)
    return count


start = time.time()
layout = db.Layout()
print(f"Reading {input}", flush=True)
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def to_dbu(value):
    return int(round(value / dbu))


# Flatten the kit's metal fill cells into the top cell
fill_cells = [cell.cell_index() for cell in layout.each_cell() if cell.name.endswith("_FILL_CELL")]
flattened = sum(flatten_into_top(layout, top, index) for index in fill_cells)
print(f"Flattened {flattened} metal fill cells into {top.name}, {time.time() - start:.0f} s", flush=True)

# Find the room inside the seal ring
seal = region_of(layout, top, SEAL)
if seal.is_empty():
    fail(f"no seal ring on {SEAL[0]}/{SEAL[1]}")
room = seal.merged().holes().sized(-to_dbu(MARGIN))

# Take out the cells, the drawn shapes and the no-fill boxes
outlines = db.Region()
for instance in top.each_inst():
    outlines.insert(instance.bbox())
keepout = outlines.merged().sized(to_dbu(MARGIN))
for layer in DRAWN:
    keepout += region_of(layout, top, layer).sized(to_dbu(MARGIN))
for layer in NOFILL:
    keepout += region_of(layout, top, layer)
room -= keepout
area = room.area() * dbu * dbu
print(f"Room for fill: {area * 1e-6:.3f} mm2 in {room.count()} pieces, {time.time() - start:.0f} s", flush=True)

# Draw the fill tile
tile_cell = layout.create_cell("ACTIV_GATPOLY_FILL")
tile_cell.shapes(layout.layer(*ACTIV_FILL)).insert(db.DBox(*ACTIV_BOX))
for box in GATPOLY_BOXES:
    tile_cell.shapes(layout.layer(*GATPOLY_FILL)).insert(db.DBox(*box))

# Fill the room with tiles on a grid from the die's origin
tile_box = db.Box(0, 0, to_dbu(TILE[0]), to_dbu(TILE[1]))
top.fill_region(room, tile_cell.cell_index(), tile_box, db.Point(0, 0))
tiles = flatten_into_top(layout, top, tile_cell.cell_index())
print(f"Placed {tiles} fill tiles, {tiles * TILE[0] * TILE[1] * 1e-6:.3f} mm2, {time.time() - start:.0f} s",
      flush=True)

# Report the densities over the die
die = top.dbbox()
die_area = die.width() * die.height()
for name, layers in (("Activ", [(1, 0), ACTIV_FILL]), ("GatPoly", [(5, 0), GATPOLY_FILL])):
    shapes = db.Region()
    for layer in layers:
        index = layout.find_layer(*layer)
        if index is not None:
            shapes += db.Region(top.begin_shapes_rec(index))
    print(f"{name} density {100 * shapes.merged().area() * dbu * dbu / die_area:.1f}%", flush=True)

print(f"Writing {output}")
options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
print(f"Fill done in {time.time() - start:.0f} s")
