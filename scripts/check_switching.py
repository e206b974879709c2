#!/usr/bin/env python3
"""Slack of the scan enable and BIST mode changes."""

import argparse
import math
import sys
from pathlib import Path

from checklib import Failure, need, run, run_cases

CORNERS = ("slow", "typ", "fast")
CHECKS = ("setup", "hold")
HEADER = ["# view", "corner", "check", "kind", "endpoints", "slack_ns", "startpoint", "endpoint"]

# Endpoints that each change must reach, with their count where it is fixed
SCAN_KINDS = {"flop_SCE": None, "gate_SCE": None, "gate_GATE": 1, "mux_S": 4}
BIST_KINDS = {"macro_A_BIST_EN": 10, "macro_B_BIST_EN": 10, "pin": 10}
VIEWS = {
    "scan_shift": ("scan_en, groups staggered", SCAN_KINDS),
    "scan_capture": ("scan_en, groups straight", SCAN_KINDS),
    "bist": ("bist_mode", BIST_KINDS),
}


def read_slacks(folder, view, corner):
    """Read one view at one corner: {(check, kind): (endpoints, slack, start, end)}."""
    path = need(Path(folder) / f"switching_{view}_{corner}.tsv")
    rows = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise Failure(f"{path.name} has no header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 8 or fields[0] != view or fields[1] != corner or fields[2] not in CHECKS:
                raise ValueError
            slack = float(fields[5])
            if not math.isfinite(slack):
                raise ValueError
            rows[(fields[2], fields[3])] = (int(fields[4]), slack, fields[6], fields[7])
        except ValueError:
            raise Failure(f"{path.name}:{number}: unparsed line") from None
    return rows


def check_switching(inputs, report):
    folder = inputs[0]
    failures = []
    worst = None
    for view, (title, kinds) in VIEWS.items():
        for corner in CORNERS:
            rows = read_slacks(folder, view, corner)
            for check in CHECKS:
                for kind, count in {**kinds, "all": 1}.items():
                    if (check, kind) not in rows:
                        raise Failure(f"{view} {corner}: no {check} path to {kind}")
                    endpoints, slack, start, end = rows[(check, kind)]
                    if count is not None and endpoints != count:
                        raise Failure(f"{view} {corner}: {endpoints} {check} endpoints of kind {kind}, not {count}")
                scope = [(kind, rows[(check, kind)]) for kind in kinds]
                kind, (endpoints, slack, start, end) = min(scope, key=lambda item: item[1][1])
                report.line(f"{view} {corner} {check}: {slack:.3f} ns at {kind}, {start} to {end}")
                _, whole, whole_start, whole_end = rows[(check, "all")]
                if whole < slack:
                    report.line(f"{view} {corner} {check}, whole view: {whole:.3f} ns, {whole_start} to {whole_end}")
                if slack < 0:
                    failures.append(f"{title}, {check} {slack:.3f} ns at {corner} ({end})")
                if whole < min(slack, 0):
                    failures.append(f"{view} view, {check} {whole:.3f} ns at {corner} ({whole_end})")
                if worst is None or min(slack, whole) < worst[0]:
                    worst = (min(slack, whole), f"{view} {corner} {check}")
    if failures:
        raise Failure(f"{len(failures)} negative slacks: " + "; ".join(failures))
    return f"worst slack {worst[0]:.3f} ns ({worst[1]})"


RULES = {"switching": ("setup and hold of the scan_en and bist_mode changes at every corner", check_switching)}


def main():
    parser = argparse.ArgumentParser(description="Hold the slack of the mode switching views to zero or more.")
    parser.add_argument("--timing", default="build/checks", help="folder of the switching views' slacks")
    parser.add_argument("--out", default="build/checks", help="folder of the summary")
    parser.add_argument("--cases", help="folder of bad inputs that must each fail")
    args = parser.parse_args()

    if args.cases:
        sys.exit(0 if run_cases(RULES, args.cases, lambda case: (case,), Path(args.out) / "cases") else 1)
    failed = run(RULES, list(RULES), (args.timing,), args.out)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
