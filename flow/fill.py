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
inside_seal = room.dup()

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

# Top up the metal density of short windows
# The kit's metal fill lays its squares on a fixed grid, which leaves half the room
# between routed wires empty: over the memories and the lanes some 800 um windows
# stayed at 22 to 24% of Metal2 to Metal5 against the kit's 25%. Each window under the
# target gets squares of 1 um wherever they fit, 0.42 um from wires and other fill,
# the kit's spacings, on three grids offset by half a pitch so that each pass takes
# gaps that the one before missed.
METALS = {"Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
WINDOW = 800.0
WINDOW_STEP = 400.0
DENSITY_TARGET = 0.27
TOP_UP_SQUARE = 1.0
TOP_UP_ORIGINS = ((0.0, 0.0), (0.71, 0.0), (0.0, 0.71))
SPACE_TO_METAL = 0.42
SPACE_TO_FILL = 0.42
THREADS = 8

die_box = top.bbox()
tile = to_dbu(WINDOW_STEP)
columns = (die_box.width() + tile - 1) // tile
rows = (die_box.height() + tile - 1) // tile


# Sum each layer's metal, wires and fill merged, in tiles of half a window
def tile_areas(drawn_index, fill_index):
    processor = db.TilingProcessor()
    processor.input("drawn", layout, top.cell_index(), drawn_index)
    processor.input("fill", layout, top.cell_index(), fill_index)
    processor.tile_size(WINDOW_STEP, WINDOW_STEP)
    processor.tile_origin(die_box.left * dbu, die_box.bottom * dbu)
    processor.dbu = dbu
    processor.threads = THREADS
    areas = {}

    class Receiver(db.TileOutputReceiver):
        def put(self, ix, iy, tile_box, obj, dbu_value, clip):
            areas[(ix, iy)] = float(obj)

    processor.output("areas", Receiver())
    processor.queue("_output(areas, to_f((drawn + fill).merged.area(_tile.bbox)))")
    processor.execute("metal density tiles")
    return areas


for name, number in METALS.items():
    drawn_index = layout.layer(number, 0)
    fill_index = layout.layer(number, 22)
    areas = tile_areas(drawn_index, fill_index)
    square = layout.create_cell(f"{name.upper()}_TOP_UP")
    square.shapes(fill_index).insert(db.DBox(0, 0, TOP_UP_SQUARE, TOP_UP_SQUARE))
    size = to_dbu(TOP_UP_SQUARE)
    pitch = to_dbu(TOP_UP_SQUARE + SPACE_TO_FILL)
    short = []
    for ix in range(columns - 1):
        for iy in range(rows - 1):
            box = db.Box(die_box.left + ix * tile, die_box.bottom + iy * tile,
                         min(die_box.left + (ix + 2) * tile, die_box.right),
                         min(die_box.bottom + (iy + 2) * tile, die_box.top))
            metal = sum(areas.get((ix + dx, iy + dy), 0.0) for dx in (0, 1) for dy in (0, 1))
            density = metal / box.area()
            if density < DENSITY_TARGET:
                short.append((box, density))
    for box, density in short:
        # Take the shapes just outside the window too, which the spacing reaches
        reach = box.enlarged(db.Vector(to_dbu(SPACE_TO_METAL) + 1, to_dbu(SPACE_TO_METAL) + 1))
        drawn = db.Region(top.begin_shapes_rec_overlapping(drawn_index, reach))
        fill = db.Region(top.begin_shapes_rec_overlapping(fill_index, reach))
        nofill = db.Region(top.begin_shapes_rec_overlapping(layout.layer(number, 23), reach))
        free = (db.Region(box) & inside_seal) - nofill - drawn.sized(to_dbu(SPACE_TO_METAL)) \
            - fill.sized(to_dbu(SPACE_TO_FILL))
        for x0, y0 in TOP_UP_ORIGINS:
            left = db.Region()
            top.fill_region(free, square.cell_index(), db.Box(0, 0, size, size), db.Vector(pitch, 0),
                            db.Vector(0, pitch), db.Point(to_dbu(x0), to_dbu(y0)), None,
                            db.Vector(pitch - size, pitch - size), left)
            free = left
    placed = flatten_into_top(layout, top, square.cell_index())
    if short:
        print(f"{name}: {len(short)} windows under {100 * DENSITY_TARGET:.0f}%, the lowest at "
              f"{100 * min(d for _, d in short):.1f}%; added {placed} squares, {time.time() - start:.0f} s", flush=True)
    else:
        print(f"{name}: every window at {100 * DENSITY_TARGET:.0f}% or more, {time.time() - start:.0f} s", flush=True)

print(f"Writing {output}")
options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
print(f"Fill done in {time.time() - start:.0f} s")
