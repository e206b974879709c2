#!/usr/bin/env python3
"""Final GDS check."""

import argparse
import sys
from pathlib import Path

import klayout.db as db

from check_floorplan import read_settings, tcl_list
from checklib import Failure, need, run, run_cases

# Layers that the process monitor keep-out holds clear, by GDS layer number
KEEPOUT_LAYERS = {
    1: "Activ", 5: "GatPoly", 6: "Cont", 8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3",
    49: "Via3", 50: "Metal4", 66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2",
    134: "TopMetal2",
}
# The no-fill marks cover the square on purpose and are no mask shapes
NOFILL = 23


def keepout_square(settings_path):
    """The keep-out in die microns, from the core's corner and the keep-out setting."""
    settings = read_settings(need(settings_path))
    try:
        core_x, core_y = (float(value) for value in tcl_list(settings[("floorplan", "core")])[:2])
        x0, y0, x1, y1 = (float(value) for value in tcl_list(settings[("floorplan", "keepout")]))
    except (KeyError, ValueError):
        raise Failure(f"{settings_path} gives no floorplan(core) and floorplan(keepout)") from None
    return db.DBox(core_x + x0, core_y + y0, core_x + x1, core_y + y1)


def read_gds(path):
    layout = db.Layout()
    try:
        layout.read(str(need(path)))
        top = layout.top_cell()
    except RuntimeError as error:
        raise Failure(f"{path} could not be read: {error}") from None
    if top is None:
        raise Failure(f"{path} has no top cell")
    return layout, top


def check_keepout(inputs, report):
    square = keepout_square(inputs["settings"])
    report.line(f"keep-out ({square.left:.2f}, {square.bottom:.2f}) to ({square.right:.2f}, {square.top:.2f}) um")
    layout, top = read_gds(inputs["gds"])
    dbu = layout.dbu
    box = square.to_itype(dbu)
    area = db.Region(box)

    # Find every mask shape that enters the square, through the whole hierarchy
    intruders = []
    marked = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = KEEPOUT_LAYERS.get(info.layer)
        if name is None:
            continue
        if info.datatype == NOFILL:
            if (db.Region(top.begin_shapes_rec(index)) & area).area() == box.area():
                marked.append(name)
            continue
        found = []
        shapes = top.begin_shapes_rec_overlapping(index, box)
        while not shapes.at_end():
            shape = shapes.shape()
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                inside = db.Region(shape.polygon.transformed(shapes.trans())) & area
                if not inside.is_empty():
                    found.append((shapes.cell().name, inside.bbox()))
            shapes.next()
        if found:
            cell, where = found[0]
            report.line(f"{name} {info.layer}/{info.datatype}: {len(found)} shapes in the keep-out, such as "
                        f"{where.width() * dbu:.2f} x {where.height() * dbu:.2f} um at "
                        f"({where.left * dbu:.2f}, {where.bottom * dbu:.2f}) in cell {cell}")
            intruders.append((name, info.datatype, len(found), cell))
    report.line(f"no-fill marks over the whole square on {len(marked)} layers: {' '.join(marked) or 'none'}")

    if intruders:
        count = sum(number for _, _, number, _ in intruders)
        name, datatype, number, cell = intruders[0]
        raise Failure(f"{count} shapes on {len(intruders)} layers lie in the keep-out, such as "
                      f"{number} on {name} datatype {datatype} in cell {cell}")
    return f"no shape from Activ to TopMetal2 in the {square.width():.0f} x {square.height():.0f} um keep-out"


RULES = {
    "keepout": ("process monitor keep-out of the GDS", check_keepout),
}


# Draw a bad input's GDS from its listing
# Each line holds a layer/datatype, a box in um and optionally the cell that holds
# it, which the top cell places once at the origin.
def write_case_gds(listing, path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("flatiron_vtm")
    cells = {}
    for number, line in enumerate(listing.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) not in (5, 6) or "/" not in words[0]:
            raise SystemExit(f"{listing}:{number}: unparsed line")
        layer, datatype = (int(value) for value in words[0].split("/"))
        cell = top
        if len(words) == 6:
            if words[5] not in cells:
                cells[words[5]] = layout.create_cell(words[5])
                top.insert(db.CellInstArray(cells[words[5]].cell_index(), db.Trans()))
            cell = cells[words[5]]
        cell.shapes(layout.layer(layer, datatype)).insert(db.DBox(*(float(value) for value in words[1:5])))
    path.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(path))
    return path


def main():
    parser = argparse.ArgumentParser(description="Hold the final GDS to the floorplan's keep-out.")
    parser.add_argument("--gds", default="build/flow/final.gds")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--out", default="build/checks", help="folder of the summaries")
    parser.add_argument("--only", help="rules to run, parted by commas")
    parser.add_argument("--cases", help="folder of bad inputs that must each fail")
    args = parser.parse_args()

    if args.cases:
        out = Path(args.out) / "cases"

        def case_inputs(case):
            listing = case / "layout.txt"
            gds = write_case_gds(listing, out / case.name / "layout.gds") if listing.exists() else case / "layout.gds"
            return {"gds": gds, "settings": args.settings}

        sys.exit(0 if run_cases(RULES, args.cases, case_inputs, out) else 1)
    names = args.only.split(",") if args.only else list(RULES)
    unknown = [name for name in names if name not in RULES]
    if unknown:
        parser.error(f"unknown rules {unknown}")
    print(f"Checking {args.gds}")
    failed = run(RULES, names, {"gds": args.gds, "settings": args.settings}, args.out)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
