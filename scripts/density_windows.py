#!/usr/bin/env python3
"""Metal density of the sign-off windows, split by what covers them."""

import argparse
import sys

import klayout.db as db

LAYERS = {"Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
DRAWN = 0
FILL = 22
# The kit's fill keeps this far from other metal and needs a square this wide
FILL_SPACE = 0.42
FILL_MIN = 1.0
MEMORY_PREFIX = "RM_IHPSG13"


def region(top, layer, box):
    shapes = db.Region(top.begin_shapes_rec_overlapping(layer, box))
    return (shapes & db.Region(box)).merged()


def main():
    parser = argparse.ArgumentParser(description="Split the metal density of each window.")
    parser.add_argument("gds")
    parser.add_argument("--window", type=float, default=800.0)
    parser.add_argument("--step", type=float, default=400.0)
    parser.add_argument("--at", action="append", default=[], help="lower left corner x,y of one window in um")
    parser.add_argument("--limit", type=float, default=25.0)
    args = parser.parse_args()

    layout = db.Layout()
    print(f"Reading {args.gds}", flush=True)
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    die = top.bbox()
    size = int(round(args.window / dbu))
    step = int(round(args.step / dbu))

    # Memory outlines
    memories = db.Region()
    for instance in top.each_inst():
        if instance.cell.name.startswith(MEMORY_PREFIX):
            memories.insert(instance.bbox())
    memories.merge()
    print(f"{memories.count()} memory outlines, {memories.area() * dbu * dbu:.0f} um2")

    if args.at:
        corners = [tuple(int(round(float(v) / dbu)) for v in at.split(",")) for at in args.at]
    else:
        corners = [(x, y) for x in range(die.left, die.right - size + 1, step)
                   for y in range(die.bottom, die.top - size + 1, step)]

    print("window\tlayer\tdensity\tmemory_area\tin_memories\trouted\tfill\treachable\tshort_um2")
    for x, y in corners:
        box = db.Box(x, y, x + size, y + size)
        window = db.Region(box)
        area = box.area()
        in_memory = window & memories
        for name, number in LAYERS.items():
            drawn = region(top, layout.layer(number, DRAWN), box)
            fill = region(top, layout.layer(number, FILL), box)
            metal = (drawn | fill).merged()
            # Room where the fill could still place a square
            free = window - metal.sized(int(round(FILL_SPACE / dbu)))
            half = int(round(FILL_MIN / 2 / dbu))
            reachable = free.sized(-half).sized(half)
            density = 100.0 * metal.area() / area
            short = max(0.0, args.limit / 100.0 * area - metal.area()) * dbu * dbu
            print("%.0f,%.0f\t%s\t%.2f\t%.0f\t%.0f\t%.0f\t%.0f\t%.0f\t%.0f" % (
                x * dbu, y * dbu, name, density, in_memory.area() * dbu * dbu,
                (drawn & memories).area() * dbu * dbu, (drawn - memories).area() * dbu * dbu,
                fill.area() * dbu * dbu, reachable.area() * dbu * dbu, short), flush=True)


if __name__ == "__main__":
    sys.exit(main())
