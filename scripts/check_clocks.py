#!/usr/bin/env python3
"""Clock and DS1 pad timing check."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from checklib import Failure, need, run, run_cases

# Customer's limits in ns
SKEW_MAX = 0.6
INSERTION_MAX = 3.5
SEPARATION_MIN = 2.0
DS1_SKEW_MAX = 2.0

GROUPS = 4
CHANNELS = 28
CORE_CLOCK = "clk"
EDGES = ("rise", "fall")
COLUMNS = ["kind", "clock", "group", "pin", "early_rise", "late_rise", "early_fall", "late_fall"]
SPARE_CLOCK = re.compile(r"^spare_\d+_dfrbp_1_\d+/CLK$")


# Arrivals

def read_arrivals(folder, mode, corner):
    """Read one mode and corner of the measured arrivals."""
    path = need(Path(folder) / f"arrivals_{mode}_{corner}.tsv")
    rows = []
    header = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("# mode "):
            header = line.split()
            continue
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or fields[0] not in ("register", "memory", "pad"):
            raise Failure(f"{path.name}:{number}: unparsed line")
        row = dict(zip(COLUMNS, fields))
        for key in COLUMNS[4:]:
            if row[key] == "none":
                row[key] = None
                continue
            try:
                row[key] = float(row[key])
            except ValueError:
                raise Failure(f"{path.name}:{number}: unparsed arrival {row[key]}") from None
        rows.append(row)
    if header is None or header[2] != mode or header[4] != corner:
        raise Failure(f"{path.name} is not marked as {mode} mode at the {corner} corner")
    if not rows:
        raise Failure(f"{path.name} lists no pins")
    # Leave out the spare flip-flops, whose clocks are tied low; the floorplan check's
    # spare rule holds each of them to its island's tie
    rows = [row for row in rows if not (row["clock"] == "none" and SPARE_CLOCK.match(row["pin"]))]
    unclocked = [row["pin"] for row in rows if row["kind"] == "register" and row["clock"] == "none"]
    if unclocked:
        raise Failure(f"{len(unclocked)} registers without a clock in {mode} mode, such as {unclocked[0]}")
    return rows


def timed(row, *keys):
    values = [row[key] for key in keys]
    if any(value is None for value in values):
        raise Failure(f"{row['pin']} has no {' or '.join(keys)} arrival")
    return values


def register_sets(rows, mode):
    """Part the registers by clock in normal operation and by group in shift."""
    sets = defaultdict(list)
    for row in rows:
        if row["kind"] != "register":
            continue
        if mode == "shift":
            if row["group"] == "-":
                raise Failure(f"register {row['pin']} belongs to no stagger group in shift mode")
            sets[f"group {row['group']}"].append(row)
        else:
            sets[f"clock {row['clock']}"].append(row)
    if mode == "shift":
        missing = [g for g in range(GROUPS) if f"group {g}" not in sets]
        if missing:
            raise Failure(f"no registers of group {missing[0]} in shift mode")
    elif f"clock {CORE_CLOCK}" not in sets:
        raise Failure(f"no registers on {CORE_CLOCK}")
    return dict(sorted(sets.items()))


def spread(rows):
    """Give the midpoint arrivals' range and the spread of the late arrivals."""
    middle = [sum(timed(row, "early_rise", "late_rise")) / 2 for row in rows]
    late = [timed(row, "late_rise")[0] for row in rows]
    return min(middle), max(middle), max(late) - min(late)


# Rules

def check_skew(folder, report):
    report.line("skew: latest less earliest arrival of the rising edge at the register clock pins, each")
    report.line("arrival midway between its 5% early and late derated values, which is the underated")
    report.line("arrival; the spread of the late arrivals alone is given beside it")
    worst = None
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            for name, rows in register_sets(read_arrivals(folder, mode, corner), mode).items():
                low, high, late = spread(rows)
                skew = high - low
                report.line(f"{mode} {corner} {name}: {skew:.3f} ns ({len(rows)} registers, "
                            f"{low:.3f} to {high:.3f} ns), late arrivals {late:.3f} ns apart")
                if worst is None or skew > worst[0]:
                    worst = (skew, f"{mode} {corner} {name}")
    report.line(f"limit {SKEW_MAX:.3f} ns")
    message = f"worst skew {worst[0]:.3f} ns at {worst[1]}, limit {SKEW_MAX:.3f} ns"
    if worst[0] > SKEW_MAX:
        raise Failure(message)
    return message


def check_insertion(folder, report):
    report.line(f"insertion: arrival of the rising edge from the {CORE_CLOCK} pad pin to the latest register,")
    report.line("normal operation at the slow corner; the late arrival with its 5% derate is held to the limit")
    rows = read_arrivals(folder, "func", "slow")
    registers = register_sets(rows, "func")[f"clock {CORE_CLOCK}"]
    late = max(registers, key=lambda row: timed(row, "late_rise")[0])
    middle = max(registers, key=lambda row: sum(timed(row, "early_rise", "late_rise")))
    late_value = late["late_rise"]
    middle_value = (middle["early_rise"] + middle["late_rise"]) / 2
    report.line(f"late arrival {late_value:.3f} ns at {late['pin']}")
    report.line(f"midpoint arrival {middle_value:.3f} ns at {middle['pin']}")
    memories = [row for row in rows if row["kind"] == "memory" and row["clock"] == CORE_CLOCK]
    if memories:
        report.line(f"memories, for reference: latest late arrival {max(timed(r, 'late_rise')[0] for r in memories):.3f} ns")
    report.line(f"limit {INSERTION_MAX:.3f} ns")
    message = f"late insertion {late_value:.3f} ns (midpoint {middle_value:.3f} ns), limit {INSERTION_MAX:.3f} ns"
    if late_value > INSERTION_MAX:
        raise Failure(message)
    return message


def check_separation(folder, report):
    report.line("separation in scan shift: earliest arrival of group g+1, derated 5% early, less the latest")
    report.line("arrival of group g, derated 5% late, rising edge at the register clock pins")
    worst = None
    for corner in ("slow", "typ", "fast"):
        sets = register_sets(read_arrivals(folder, "shift", corner), "shift")
        for group in range(GROUPS - 1):
            latest = max(timed(row, "late_rise")[0] for row in sets[f"group {group}"])
            earliest = min(timed(row, "early_rise")[0] for row in sets[f"group {group + 1}"])
            separation = earliest - latest
            report.line(f"{corner} group {group} to {group + 1}: {separation:.3f} ns "
                        f"(latest {latest:.3f} ns, earliest {earliest:.3f} ns)")
            if worst is None or separation < worst[0]:
                worst = (separation, f"{corner} group {group} to {group + 1}")
    report.line(f"limit at least {SEPARATION_MIN:.3f} ns")
    message = f"least separation {worst[0]:.3f} ns at {worst[1]}, limit {SEPARATION_MIN:.3f} ns"
    if worst[0] < SEPARATION_MIN:
        raise Failure(message)
    return message


def check_ds1(folder, report):
    report.line("pair skew at the outside pins of the output pads with the 10 pF board load:")
    report.line("arrival of ds1_data[c] less ds1_clk[c], every edge of one against every edge of the other,")
    report.line("early against early and late against late; the largest magnitude of a pair is its figure")
    worst = None
    for corner in ("slow", "typ", "fast"):
        pads = {row["clock"]: row for row in read_arrivals(folder, "func", corner) if row["kind"] == "pad"}
        figures = []
        for channel in range(CHANNELS):
            data = pads.get(f"ds1_data[{channel}]")
            clock = pads.get(f"ds1_clk[{channel}]")
            if data is None or clock is None:
                raise Failure(f"no arrival at the pads of DS1 pair {channel} at the {corner} corner")
            differences = []
            for side in ("early", "late"):
                for data_edge in EDGES:
                    for clock_edge in EDGES:
                        d = timed(data, f"{side}_{data_edge}")[0] - timed(clock, f"{side}_{clock_edge}")[0]
                        differences.append(d)
            figure = max(differences, key=abs)
            figures.append((abs(figure), figure, channel))
        largest = max(figures)
        report.line(f"{corner}: largest pair skew {largest[1]:+.3f} ns on channel {largest[2]}, "
                    f"smallest {min(figures)[0]:.3f} ns")
        report.line(f"{corner} pairs: " + " ".join(f"{c}:{f:+.2f}" for _, f, c in sorted(figures, key=lambda x: x[2])))
        if worst is None or largest[0] > worst[0]:
            worst = (largest[0], f"{corner} channel {largest[2]}")
    report.line(f"limit {DS1_SKEW_MAX:.3f} ns")
    message = f"largest pair skew {worst[0]:.3f} ns at {worst[1]}, limit {DS1_SKEW_MAX:.3f} ns"
    if worst[0] > DS1_SKEW_MAX:
        raise Failure(message)
    return message


RULES = {
    "clock_skew": ("clock skew within each shift group and over each clock's registers", check_skew),
    "clock_insertion": ("insertion delay from the clock pad to the registers", check_insertion),
    "shift_separation": ("shift edge separation between stagger groups", check_separation),
    "ds1_pairs": ("DS1 data to clock skew at the pads", check_ds1),
}


def main():
    parser = argparse.ArgumentParser(description="Hold the final layout's clocks and DS1 pads to their targets.")
    parser.add_argument("--arrivals", default="build/checks", help="folder of the measured arrivals")
    parser.add_argument("--out", default="build/checks", help="folder of the summaries")
    parser.add_argument("--only", help="rules to run, parted by commas")
    parser.add_argument("--cases", help="folder of bad inputs that must each fail")
    args = parser.parse_args()

    if args.cases:
        sys.exit(0 if run_cases(RULES, args.cases, lambda case: case, Path(args.out) / "cases") else 1)
    names = args.only.split(",") if args.only else list(RULES)
    unknown = [name for name in names if name not in RULES]
    if unknown:
        parser.error(f"unknown rules {unknown}")
    failed = run(RULES, names, args.arrivals, args.out)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
