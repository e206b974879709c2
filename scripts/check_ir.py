#!/usr/bin/env python3
"""Static IR drop check and maps."""

import argparse
import json
import struct
import sys
import zlib
from collections import defaultdict
from pathlib import Path

from checklib import Failure, need, run, run_cases

# Customer's limit: 2% per rail at 1.25 times the load
DROP_MAX = 0.02
LOAD_SCALE = 1.25

LOADS = {"func": "functional full load from the workload run", "shift": "scan shift at 50% toggle, 25 MHz"}
NETS = ("VDD", "VSS")
POWER_NET = "VDD"
BIN = 10.0
PIXELS = 2
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


# Inputs

def read_info(folder, load):
    """Read the boxes, supplies, sources and activity that the solve used."""
    path = need(Path(folder) / f"ir_{load}.info")
    info = {"supply": {}, "sources": defaultdict(list)}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] in ("load", "activity") and len(fields) == 2:
                info[fields[0]] = fields[1]
            elif fields[0] in ("die", "core") and len(fields) == 5:
                info[fields[0]] = tuple(float(value) for value in fields[1:])
            elif fields[0] == "supply" and len(fields) == 3:
                info["supply"][fields[1]] = float(fields[2])
            elif fields[0] == "source" and len(fields) == 6:
                info["sources"][fields[1]].append((fields[2], float(fields[3]), float(fields[4]), float(fields[5])))
            else:
                raise ValueError
        except ValueError:
            raise Failure(f"{path.name}:{number}: unparsed line") from None
    for key in ("load", "activity", "die", "core"):
        if key not in info:
            raise Failure(f"{path.name} gives no {key}")
    if info["load"] != load or POWER_NET not in info["supply"]:
        raise Failure(f"{path.name} is not the {load} load with a {POWER_NET} supply")
    return info


def read_voltages(folder, load, net):
    path = need(Path(folder) / f"ir_{load}_{net}.voltages.csv")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split(",") != VOLTAGE_HEADER:
        raise Failure(f"{path.name} has no voltage header")
    points = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        try:
            points.append((float(fields[3]), float(fields[4]), float(fields[5])))
        except (ValueError, IndexError):
            raise Failure(f"{path.name}:{number}: unparsed line") from None
    if not points:
        raise Failure(f"{path.name} lists no pins")
    return points


def pad_currents(folder, load, net, sources):
    """Share the rail's current out by pad: the current of each wire piece that leaves a source's square."""
    path = need(Path(folder) / f"ir_{load}_{net}.currents.csv")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("Node0 Layer"):
        raise Failure(f"{path.name} has no current header")
    boxes = [(pad, x - size / 2, y - size / 2, x + size / 2, y + size / 2) for pad, x, y, size in sources]
    currents = defaultdict(float)
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        try:
            ends = [(float(fields[1]), float(fields[2])), (float(fields[4]), float(fields[5]))]
            current = abs(float(fields[6]))
        except (ValueError, IndexError):
            raise Failure(f"{path.name}:{number}: unparsed line") from None
        for pad, x0, y0, x1, y1 in boxes:
            inside = [x0 <= x <= x1 and y0 <= y <= y1 for x, y in ends]
            if inside[0] != inside[1]:
                currents[pad] += current
    if not currents:
        raise Failure(f"{path.name}: no current leaves a source")
    return currents


def total_power(folder, load):
    path = need(Path(folder) / f"ir_{load}_power.json")
    try:
        return float(json.loads(path.read_text())["Total"]["total"])
    except (ValueError, KeyError, TypeError):
        raise Failure(f"{path.name} gives no total power") from None


# Maps

def colour(fraction):
    """Blue through green and yellow to red as the drop nears the limit; magenta past it."""
    if fraction > 1.0:
        return (230, 0, 230)
    stops = [(0.0, (30, 60, 200)), (0.33, (30, 190, 80)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(round(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def write_map(out, name, info, drops, limit_volts, sources):
    """Write the worst drop of each square of the die as CSV and as a picture."""
    x0, y0, x1, y1 = info["die"]
    columns = int((x1 - x0) // BIN) + 1
    rows = int((y1 - y0) // BIN) + 1
    worst = {}
    count = defaultdict(int)
    for x, y, drop in drops:
        cell = (min(int((x - x0) // BIN), columns - 1), min(int((y - y0) // BIN), rows - 1))
        worst[cell] = max(worst.get(cell, 0.0), drop)
        count[cell] += 1
    lines = ["x_um,y_um,size_um,worst_drop_mv,pins"]
    for (column, row), drop in sorted(worst.items(), key=lambda item: (item[0][1], item[0][0])):
        lines.append(f"{x0 + column * BIN:.1f},{y0 + row * BIN:.1f},{BIN:.1f},{1000 * drop:.3f},{count[(column, row)]}")
    (out / f"{name}.csv").write_text("\n".join(lines) + "\n")

    # Paint the squares with north at the top, then the core outline and the sources
    width, height = columns * PIXELS, rows * PIXELS
    image = [[(40, 40, 40)] * width for _ in range(height)]

    def paint(x, y, rgb):
        px, py = int((x - x0) / BIN * PIXELS), height - 1 - int((y - y0) / BIN * PIXELS)
        if 0 <= px < width and 0 <= py < height:
            image[py][px] = rgb

    for (column, row), drop in worst.items():
        for dy in range(PIXELS):
            for dx in range(PIXELS):
                image[(rows - 1 - row) * PIXELS + dy][column * PIXELS + dx] = colour(drop / limit_volts)
    cx0, cy0, cx1, cy1 = info["core"]
    step = BIN / PIXELS
    for i in range(int((cx1 - cx0) / step) + 1):
        paint(cx0 + i * step, cy0, (255, 255, 255))
        paint(cx0 + i * step, cy1, (255, 255, 255))
    for i in range(int((cy1 - cy0) / step) + 1):
        paint(cx0, cy0 + i * step, (255, 255, 255))
        paint(cx1, cy0 + i * step, (255, 255, 255))
    for _, x, y, _ in sources:
        for dy in range(-4, 5):
            for dx in range(-4, 5):
                paint(x + dx * step, y + dy * step, (255, 255, 255))
    write_png(out / f"{name}.png", image)


# Rule

def check_ir(inputs, report):
    folder, out = inputs
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    report.line(f"static drop from the layout's analysis at the typical corner, scaled by {LOAD_SCALE}: the solve")
    report.line("is linear in the load current, so the drop at 1.25 times the load is 1.25 times the drop")
    report.line("solved; sources where the rails' straps land on the core supply pads, pad power left out")
    worst = None
    for load, title in LOADS.items():
        info = read_info(folder, load)
        volts = info["supply"][POWER_NET]
        limit_volts = DROP_MAX * volts
        report.line(f"{load}: {title}; {total_power(folder, load) * 1000:.1f} mW in the core; activity {info['activity']}")
        for net in NETS:
            if net not in info["supply"]:
                raise Failure(f"no supply voltage of {net} for the {load} load")
            if not info["sources"].get(net):
                raise Failure(f"no source of {net} for the {load} load")
            nominal = info["supply"][net]
            drops = [(x, y, LOAD_SCALE * abs(nominal - v)) for x, y, v in read_voltages(folder, load, net)]
            x, y, drop = max(drops, key=lambda item: item[2])
            share = drop / volts
            pads = sorted({pad for pad, _, _, _ in info["sources"][net]})
            report.line(f"{load} {net}: worst drop {1000 * drop:.2f} mV, {100 * share:.2f}% at ({x:.0f}, {y:.0f}) um; "
                        f"fed at {len(pads)} pads: {' '.join(pads)}")
            write_map(out, f"ir_{load}_{net}", info, drops, limit_volts, info["sources"][net])
            if worst is None or share > worst[0]:
                worst = (share, f"{load} {net}")
    report.line(f"maps: ir_<load>_<net>.png and .csv, {BIN:.0f} um squares, blue at no drop to red at the limit, "
                "magenta past it, sources white")
    report.line(f"limit {100 * DROP_MAX:.1f}% per rail")
    message = f"worst drop {100 * worst[0]:.2f}% on {worst[1]} at {LOAD_SCALE} times the load, limit {100 * DROP_MAX:.1f}%"
    if worst[0] > DROP_MAX:
        raise Failure(message)

    # Share of each rail's current by pad, at 1.25 times the load
    for load in LOADS:
        info = read_info(folder, load)
        for net in NETS:
            currents = pad_currents(folder, load, net, info["sources"][net])
            total = sum(currents.values())
            shares = ", ".join(f"{pad} {LOAD_SCALE * 1000 * amps:.2f} mA ({100 * amps / total:.0f}%)"
                               for pad, amps in sorted(currents.items()))
            report.line(f"{load} {net} current by pad, {LOAD_SCALE * 1000 * total:.2f} mA in all: {shares}")
    return message


RULES = {"ir_drop": ("static IR drop of both rails at both loads", check_ir)}


def main():
    parser = argparse.ArgumentParser(description="Hold the final layout's static IR drop to its limit and draw the maps.")
    parser.add_argument("--ir", default="build/checks", help="folder of the solved rails")
    parser.add_argument("--out", default="build/checks", help="folder of the summary and maps")
    parser.add_argument("--cases", help="folder of bad inputs that must each fail")
    args = parser.parse_args()

    if args.cases:
        cases_out = Path(args.out) / "cases"

        def case_inputs(case):
            return case, cases_out / case.name

        sys.exit(0 if run_cases(RULES, args.cases, case_inputs, cases_out) else 1)
    failed = run(RULES, list(RULES), (args.ir, args.out), args.out)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
