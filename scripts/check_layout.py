#!/usr/bin/env python3
"""Scan balance, hold buffer and utilization check."""

import argparse
import re
import sys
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


RULES = {
    "scan_balance": ("scan chain balance", check_scan_balance),
    "hold_buffers": ("hold buffer area share", check_hold_buffers),
    "utilization": ("core utilization", check_utilization),
}


def main():
    parser = argparse.ArgumentParser(description="Hold the final layout's scan chains and areas to their targets.")
    parser.add_argument("--def", dest="def_path", default="build/flow/final.def")
    parser.add_argument("--chains", default="build/flow/scan_chains.txt")
    parser.add_argument("--out", default="build/checks", help="folder of the summaries")
    parser.add_argument("--only", help="rules to run, parted by commas")
    parser.add_argument("--cases", help="folder of bad inputs that must each fail")
    args = parser.parse_args()

    if args.cases:
        def case_inputs(case):
            return {"def": case / "layout.def", "chains": case / "scan_chains.txt"}

        sys.exit(0 if run_cases(RULES, args.cases, case_inputs, Path(args.out) / "cases") else 1)
    names = args.only.split(",") if args.only else list(RULES)
    unknown = [name for name in names if name not in RULES]
    if unknown:
        parser.error(f"unknown rules {unknown}")
    failed = run(RULES, names, {"def": args.def_path, "chains": args.chains}, args.out)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
