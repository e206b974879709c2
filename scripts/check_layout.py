#!/usr/bin/env python3
"""Scan balance, hold buffer and utilization check."""

import argparse
import re
import sys
import tomllib
from collections import Counter
from pathlib import Path

from check_floorplan import kit_lefs, read_lefs
from checklib import Failure, need, run, run_cases

# Customer's limits
CHAINS = 8
BALANCE_MAX = 0.05
HOLD_SHARE_MAX = 0.08
UTILIZATION_TARGET = 0.54
# The floorplan's own tolerance, in points of utilization
UTILIZATION_TOLERANCE = 0.03

# Every core supply pad feeds the core ring through a strap of its own net, within
# one pad pitch along the pad ring's rail
SUPPLY_PADS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS"}
PAD_SIZE = (80.0, 180.0)
FEED_REACH = 100.0
STRAP_LAYERS = ("TopMetal1", "TopMetal2")

# Hold repair names each buffer it inserts hold followed by a number
HOLD_BUFFER = re.compile(r"^hold\d+$")
FILL_CLASS = "CORE SPACER"


# Inputs

def read_chains(path):
    """Read the length that each chain declares and the flops it lists."""
    chains = {}
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        try:
            if fields[0] == "chain" and len(fields) == 5:
                chains[int(fields[1])] = {"length": int(fields[4]), "flops": 0}
            elif fields[0] == "flop" and len(fields) == 5:
                chains[int(fields[1])]["flops"] += 1
            else:
                raise ValueError
        except (ValueError, KeyError):
            raise Failure(f"{Path(path).name}:{number}: unparsed line") from None
    return chains


def site_height(files):
    for path in files:
        match = re.search(r"^SITE\s+CoreSite\b.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", path.read_text(errors="replace"),
                          re.M | re.S)
        if match:
            return float(match.group(2))
    raise Failure("no CoreSite in the kit's LEF")


def read_components(path):
    """Read the units, rows and components of a DEF, which come before its nets."""
    units = None
    rows = []
    components = {}
    section = False
    statement = []
    with open(need(path)) as lines:
        for number, raw in enumerate(lines, 1):
            words = raw.split()
            if not words:
                continue
            if not section:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "ROW":
                    rows.append((words[2], int(words[3]), int(words[4]), int(words[7]) * int(words[11])))
                elif words[0] == "COMPONENTS":
                    section = True
                elif words[0] in ("NETS", "SPECIALNETS"):
                    break
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 3:
                raise Failure(f"{Path(path).name}:{number}: unparsed component")
            components[statement[1]] = statement[2]
            statement = []
    if units is None or not rows or not components:
        raise Failure(f"{Path(path).name} has no units, rows or components")
    return units, rows, components


def layout_areas(inputs):
    """Sum the cell, fill, macro and hold buffer areas of the layout in square microns."""
    files = kit_lefs()
    masters = read_lefs(files)
    units, rows, components = read_components(inputs["def"])
    areas = Counter()
    holds = Counter()
    for name, master_name in components.items():
        master = masters.get(master_name)
        if master is None:
            raise Failure(f"no LEF view of {master_name}")
        width, height = master["size"]
        area = width * height
        kind = master["class"]
        if kind == FILL_CLASS:
            areas["fill"] += area
        elif kind.startswith("CORE"):
            areas["cells"] += area
            if HOLD_BUFFER.match(name):
                areas["hold"] += area
                holds[master_name] += 1
        elif kind.startswith("BLOCK"):
            areas["macros"] += area
    height = round(site_height(files) * units)
    x0 = min(row[1] for row in rows)
    y0 = min(row[2] for row in rows)
    x1 = max(row[1] + row[3] for row in rows)
    y1 = max(row[2] for row in rows) + height
    areas["core"] = (x1 - x0) * (y1 - y0) / units**2
    return areas, holds


# Rules

def check_scan_balance(inputs, report):
    report.line("balance: longest chain over shortest, less one, from the flop lines of each chain")
    chains = read_chains(inputs["chains"])
    if sorted(chains) != list(range(CHAINS)):
        raise Failure(f"chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    for number, chain in sorted(chains.items()):
        if chain["flops"] != chain["length"]:
            raise Failure(f"chain {number} lists {chain['flops']} flops, not its length {chain['length']}")
    lengths = [chains[k]["flops"] for k in range(CHAINS)]
    balance = max(lengths) / min(lengths) - 1 if min(lengths) else float("inf")
    report.line("lengths " + ", ".join(str(length) for length in lengths))
    report.line(f"limit {100 * BALANCE_MAX:.1f}%")
    message = f"chains of {min(lengths)} to {max(lengths)} flops, {100 * balance:.2f}% apart, limit {100 * BALANCE_MAX:.1f}%"
    if balance > BALANCE_MAX:
        raise Failure(message)
    return message


def check_hold_buffers(inputs, report):
    report.line("hold buffers: the instances that hold repair named hold<N>, over the standard cell area")
    report.line("without fill; macros and pads are not cells")
    areas, holds = layout_areas(inputs)
    if not holds:
        raise Failure("no instance named as hold repair names its buffers")
    share = areas["hold"] / areas["cells"]
    report.line(f"{sum(holds.values())} hold buffers: " + ", ".join(f"{count} {m}" for m, count in sorted(holds.items())))
    report.line(f"hold buffer area {areas['hold']:.0f} um2 of {areas['cells']:.0f} um2 of cells")
    report.line(f"limit under {100 * HOLD_SHARE_MAX:.1f}%")
    message = f"hold buffers take {100 * share:.2f}% of the cell area, limit {100 * HOLD_SHARE_MAX:.1f}%"
    if share >= HOLD_SHARE_MAX:
        raise Failure(message)
    return message


def check_utilization(inputs, report):
    report.line("utilization: standard cells without fill and the macros, over the core (the rows' bounding box)")
    areas, _ = layout_areas(inputs)
    utilization = (areas["cells"] + areas["macros"]) / areas["core"]
    report.line(f"cells {areas['cells']:.0f} um2, macros {areas['macros']:.0f} um2, fill {areas['fill']:.0f} um2, "
                f"core {areas['core']:.0f} um2")
    report.line(f"target {100 * UTILIZATION_TARGET:.0f}% within {100 * UTILIZATION_TOLERANCE:.0f} points, "
                "the floorplan's tolerance")
    message = (f"utilization {100 * utilization:.1f}%, target {100 * UTILIZATION_TARGET:.0f}% "
               f"+- {100 * UTILIZATION_TOLERANCE:.0f} points")
    if abs(utilization - UTILIZATION_TARGET) > UTILIZATION_TOLERANCE:
        raise Failure(message)
    return message


def read_supply(path):
    """Read the core supply pads and the TopMetal shapes of the supply nets from a DEF."""
    units = None
    pads = {}
    shapes = {net: [] for net in set(SUPPLY_PADS.values())}
    section = None
    statement = []
    with open(need(path)) as lines:
        for number, raw in enumerate(lines, 1):
            words = raw.split()
            if not words:
                continue
            if words[0] == "UNITS" and section is None:
                units = int(words[3])
                continue
            if words[0] in ("COMPONENTS", "SPECIALNETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            text, statement = statement, []
            if section == "COMPONENTS" and len(text) > 2 and text[2] in SUPPLY_PADS:
                try:
                    at = text.index("FIXED") if "FIXED" in text else text.index("PLACED")
                    x, y, orient = int(text[at + 2]), int(text[at + 3]), text[at + 5]
                except (ValueError, IndexError):
                    raise Failure(f"{Path(path).name}:{number}: unparsed pad") from None
                width, height = PAD_SIZE if orient in ("N", "S", "FN", "FS") else PAD_SIZE[::-1]
                pads[text[1]] = (SUPPLY_PADS[text[2]], (x / units, y / units, x / units + width, y / units + height))
            elif section == "SPECIALNETS" and len(text) > 1 and text[1] in shapes:
                net = text[1]
                for match in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)",
                                         " ".join(text)):
                    layer, width, shape = match.group(1), int(match.group(2)) / units, match.group(3)
                    if layer not in STRAP_LAYERS:
                        continue
                    x1, y1 = float(match.group(4)), float(match.group(5))
                    x2 = x1 if match.group(6) == "*" else float(match.group(6))
                    y2 = y1 if match.group(7) == "*" else float(match.group(7))
                    x1, y1, x2, y2 = (value / units for value in (x1, y1, x2, y2))
                    half = width / 2
                    box = (min(x1, x2) - (half if x1 == x2 else 0), min(y1, y2) - (half if y1 == y2 else 0),
                           max(x1, x2) + (half if x1 == x2 else 0), max(y1, y2) + (half if y1 == y2 else 0))
                    shapes[net].append((layer, shape, box))
    if units is None or not pads:
        raise Failure(f"{Path(path).name} has no units or no core supply pads")
    return pads, shapes


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def read_sources(path):
    """Read the feed points that the sign-off configuration gives each supply net."""
    power = tomllib.loads(need(path).read_text()).get("power", {})
    sources = power.get("sources", {})
    if not sources:
        raise Failure(f"{Path(path).name} names no power sources")
    return sources


def check_supply_feed(inputs, report):
    report.line("supply feed: each core supply pad reaches the core ring by a strap of its net that crosses")
    report.line(f"the pad row within {FEED_REACH:.0f} um of the pad, and the sign-off configuration names a")
    report.line("feed point on each such strap and none elsewhere")
    pads, shapes = read_supply(inputs["def"])
    sources = read_sources(inputs["signoff"])
    problems = []
    feeding = {}
    for net in sorted(shapes):
        rings = [box for _, shape, box in shapes[net] if shape == "RING"]
        if not rings:
            raise Failure(f"{net} has no ring")
        net_pads = {name: box for name, (pad_net, box) in pads.items() if pad_net == net}
        all_pads = [box for _, box in pads.values()]
        straps = [(layer, box) for layer, shape, box in shapes[net]
                  if shape != "RING" and any(touches(box, ring) for ring in rings)
                  and any(touches(box, pad) for pad in all_pads)]
        points = [(layer, x, y) for layer, x, y in sources.get(net, [])]
        for layer, box in straps:
            if not any(point[0] == layer and touches((point[1], point[2], point[1], point[2]), box) for point in points):
                problems.append(f"{net} strap on {layer} at ({box[0]:.0f}, {box[1]:.0f}) has no feed point")
        for point in points:
            if not any(point[0] == layer and touches((point[1], point[2], point[1], point[2]), box) for layer, box in straps):
                problems.append(f"{net} feed point {point} lies on no strap to a pad")
        fed = []
        for name, box in sorted(net_pads.items()):
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            reach = (box[0] - FEED_REACH, box[1] - FEED_REACH, box[2] + FEED_REACH, box[3] + FEED_REACH)
            near = [strap for strap in straps if touches(strap[1], reach)]
            if near:
                fed.append(name)
            else:
                problems.append(f"{name} has no {net} strap within {FEED_REACH:.0f} um")
            report.line(f"{net} pad {name} at ({centre[0]:.0f}, {centre[1]:.0f}): "
                        f"{len(near)} straps within reach")
        feeding[net] = (len(fed), len(net_pads))
        report.line(f"{net}: {len(fed)} of {len(net_pads)} pads feed the ring, {len(straps)} straps, "
                    f"{len(points)} feed points")
    summary = ", ".join(f"{fed} of {count} {net} pads" for net, (fed, count) in sorted(feeding.items()))
    if problems:
        for problem in problems:
            report.line(problem)
        raise Failure(f"{summary} feed the core ring; {problems[0]}")
    return f"{summary} feed the core ring, each strap with its feed point"


RULES = {
    "scan_balance": ("scan chain balance", check_scan_balance),
    "hold_buffers": ("hold buffer area share", check_hold_buffers),
    "utilization": ("core utilization", check_utilization),
    "supply_feed": ("core supply feed", check_supply_feed),
}


def main():
    parser = argparse.ArgumentParser(description="Hold the final layout's scan chains and areas to their targets.")
    parser.add_argument("--def", dest="def_path", default="build/flow/final.def")
    parser.add_argument("--chains", default="build/flow/scan_chains.txt")
    parser.add_argument("--signoff", default="signoff/flatiron_vtm.toml", help="sign-off configuration with the feed points")
    parser.add_argument("--out", default="build/checks", help="folder of the summaries")
    parser.add_argument("--only", help="rules to run, parted by commas")
    parser.add_argument("--cases", help="folder of bad inputs that must each fail")
    args = parser.parse_args()

    if args.cases:
        def case_inputs(case):
            signoff = case / "signoff.toml"
            return {"def": case / "layout.def", "chains": case / "scan_chains.txt",
                    "signoff": signoff if signoff.exists() else Path(args.signoff)}

        sys.exit(0 if run_cases(RULES, args.cases, case_inputs, Path(args.out) / "cases") else 1)
    names = args.only.split(",") if args.only else list(RULES)
    unknown = [name for name in names if name not in RULES]
    if unknown:
        parser.error(f"unknown rules {unknown}")
    failed = run(RULES, names, {"def": args.def_path, "chains": args.chains, "signoff": args.signoff}, args.out)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
