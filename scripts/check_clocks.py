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
KINDS = ("register", "memory", "pad", "node")
SINKS = ("register", "memory")
COLUMNS = ["kind", "clock", "group", "pin", "parent", "early_rise", "late_rise", "early_fall", "late_fall"]
SPARE_CLOCK = re.compile(r"^spare_\d+_dfrbp_1_\d+/CLK$")


# Arrivals

class Arrivals:
    """One mode and corner of the measured arrivals, with the clock trees."""

    def __init__(self, folder, mode, corner):
        self.mode = mode
        self.corner = corner
        self.path = need(Path(folder) / f"arrivals_{mode}_{corner}.tsv")
        self.rows = self.read()
        self.tree = {}
        for row in self.rows:
            if row["kind"] in ("node", *SINKS) and row["clock"] != "none":
                self.tree[(row["clock"], row["pin"])] = row
        self.children = defaultdict(list)
        for key, row in self.tree.items():
            if row["parent"] != "-":
                self.children[(key[0], row["parent"])].append(key)
        self.sink_keys = defaultdict(list)
        for key, row in self.tree.items():
            if row["kind"] in SINKS:
                self.sink_keys[row["pin"]].append(key)

    def read(self):
        rows = []
        header = None
        name = self.path.name
        for number, line in enumerate(self.path.read_text().splitlines(), 1):
            if line.startswith("# mode "):
                header = line.split()
                continue
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != len(COLUMNS) or fields[0] not in KINDS:
                raise Failure(f"{name}:{number}: unparsed line")
            row = dict(zip(COLUMNS, fields))
            for key in COLUMNS[5:]:
                if row[key] == "none":
                    row[key] = None
                    continue
                try:
                    row[key] = float(row[key])
                except ValueError:
                    raise Failure(f"{name}:{number}: unparsed arrival {row[key]}") from None
            rows.append(row)
        if header is None or header[2] != self.mode or header[4] != self.corner:
            raise Failure(f"{name} is not marked as {self.mode} mode at the {self.corner} corner")
        if not any(row["kind"] in SINKS for row in rows):
            raise Failure(f"{name} lists no clock pins")

        # Leave out the spare flip-flops, whose clocks are tied low; the floorplan check's
        # spare rule holds each of them to its island's tie
        rows = [row for row in rows if not (row["clock"] == "none" and SPARE_CLOCK.match(row["pin"]))]
        unclocked = [row["pin"] for row in rows if row["kind"] in SINKS and row["clock"] == "none"]
        if unclocked:
            raise Failure(f"{len(unclocked)} registers without a clock in {self.mode} mode, such as {unclocked[0]}")
        return rows

    def label(self):
        return f"{self.mode} {self.corner}"

    def ancestors(self, key):
        """Give the tree nodes from a clock pin's parent up to the clock port."""
        chain = []
        clock = key[0]
        parent = self.tree[key]["parent"]
        while parent != "-":
            node = (clock, parent)
            if node not in self.tree:
                raise Failure(f"{self.path.name}: {parent}, parent of {key[1]}, is not in the {clock} tree")
            if len(chain) > len(self.tree):
                raise Failure(f"{self.path.name}: the {clock} tree loops at {parent}")
            chain.append(node)
            parent = self.tree[node]["parent"]
        if not chain and self.tree[key]["kind"] in SINKS:
            raise Failure(f"{self.path.name}: {key[1]} has no place in the {clock} tree")
        return chain

    def common_node(self, first, second):
        """Give the last tree pin that the clock paths of two pins share."""
        if first == second:
            return first
        above = set(self.ancestors(first))
        if second in above:
            return second
        for node in self.ancestors(second):
            if node == first or node in above:
                return node
        raise Failure(f"{self.path.name}: {first[1]} and {second[1]} share no clock path")

    def pessimism(self, key):
        early, late = timed(self.tree[key], "early_rise", "late_rise")
        return late - early


def timed(row, *keys):
    values = [row[key] for key in keys]
    if any(value is None for value in values):
        raise Failure(f"{row['pin']} has no {' or '.join(keys)} arrival")
    return values


def clock_sets(arrivals):
    """Part the register and memory clock pins by clock in normal operation and by group in shift."""
    sets = defaultdict(list)
    for row in arrivals.rows:
        if row["kind"] not in SINKS:
            continue
        if arrivals.mode == "shift":
            if row["group"] == "-":
                raise Failure(f"{row['kind']} {row['pin']} belongs to no stagger group in shift mode")
            sets[f"group {row['group']}"].append(row)
        else:
            sets[f"clock {row['clock']}"].append(row)
    if arrivals.mode == "shift":
        missing = [g for g in range(GROUPS) if not any(r["kind"] == "register" for r in sets.get(f"group {g}", []))]
        if missing:
            raise Failure(f"no registers of group {missing[0]} in shift mode")
    elif not any(r["kind"] == "register" for r in sets.get(f"clock {CORE_CLOCK}", [])):
        raise Failure(f"no registers on {CORE_CLOCK}")
    return dict(sorted(sets.items()))


# Pairs over a clock tree

def best_apart(parts):
    """Give the largest late less early over two different parts, each part (late, early)."""
    lates = sorted(((part[0], index) for index, part in enumerate(parts) if part[0] is not None), reverse=True)[:2]
    earlies = sorted((part[1], index) for index, part in enumerate(parts) if part[1] is not None)[:2]
    best = None
    for late in lates:
        for early in earlies:
            if late[1] != early[1] and (best is None or late[0][0] - early[0][0] > best[0]):
                best = (late[0][0] - early[0][0], late[0][1], early[0][1])
    return best


def entry(arrivals, key, side):
    return timed(arrivals.tree[key], side)[0], key


def worst_pair(arrivals, late_rows, early_rows):
    """Give the largest late arrival of one pin less the early arrival of another, less the
    pessimism of their common clock path, with the pins, their common node and the figure
    without the removal."""
    late_keys = {(row["clock"], row["pin"]) for row in late_rows}
    early_keys = {(row["clock"], row["pin"]) for row in early_rows}
    for key in late_keys | early_keys:
        arrivals.ancestors(key)

    # Order the tree from the roots down
    roots = [key for key, row in arrivals.tree.items() if row["parent"] == "-" and row["kind"] == "node"]
    order = []
    stack = list(roots)
    while stack:
        key = stack.pop()
        order.append(key)
        stack.extend(arrivals.children.get(key, ()))

    # Latest and earliest pin of each subtree, and the worst pair parted at each node
    latest = {}
    earliest = {}
    worst = None
    for key in reversed(order):
        late = entry(arrivals, key, "late_rise") if key in late_keys else None
        early = entry(arrivals, key, "early_rise") if key in early_keys else None
        parts = [(latest.get(child), earliest.get(child)) for child in arrivals.children.get(key, ())]
        for child in arrivals.children.get(key, ()):
            late = max(filter(None, (late, latest.get(child))), default=None)
            early = min(filter(None, (early, earliest.get(child))), default=None)
        if late:
            latest[key] = late
        if early:
            earliest[key] = early
        if len(parts) > 1:
            pair = best_apart(parts)
            if pair:
                figure = pair[0] - arrivals.pessimism(key)
                if worst is None or figure > worst[0]:
                    worst = (figure, pair[1], pair[2], key)

    unreached = (late_keys | early_keys) - set(order)
    if unreached:
        raise Failure(f"{arrivals.path.name}: {min(unreached)[1]} hangs on no clock port")
    plain = best_apart([(entry(arrivals, key, "late_rise") if key in late_keys else None,
                         entry(arrivals, key, "early_rise") if key in early_keys else None)
                        for key in sorted(late_keys | early_keys)])
    return worst, plain


def describe(arrivals, worst):
    figure, late, early, node = worst
    return (f"{late[1]} late {arrivals.tree[late]['late_rise']:.3f} ns, {early[1]} early "
            f"{arrivals.tree[early]['early_rise']:.3f} ns, common to {node[1]} "
            f"({arrivals.pessimism(node):.3f} ns removed)")


# Rules

def check_skew(folder, report):
    report.line("skew: over every two register or memory clock pins A and B of a set, the late arrival at A")
    report.line("less the early arrival at B, rising edge with 5% late and early derates, less the late less")
    report.line("early arrival at the last pin of the clock tree that both paths share; each clock is a set")
    report.line("in normal operation and each stagger group in shift; the figure without the removal is")
    report.line("given beside it")
    worst = None
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            arrivals = Arrivals(folder, mode, corner)
            for name, rows in clock_sets(arrivals).items():
                memories = sum(row["kind"] == "memory" for row in rows)
                pair, plain = worst_pair(arrivals, rows, rows)
                if pair is None:
                    report.line(f"{mode} {corner} {name}: one clock pin, no pair")
                    continue
                report.line(f"{mode} {corner} {name}: {pair[0]:.3f} ns ({len(rows) - memories} registers, "
                            f"{memories} memories), without removal {plain[0]:.3f} ns")
                report.line(f"  {describe(arrivals, pair)}")
                if worst is None or pair[0] > worst[0]:
                    worst = (pair[0], f"{mode} {corner} {name}")
    report.line(f"limit {SKEW_MAX:.3f} ns")
    message = f"worst skew {worst[0]:.3f} ns at {worst[1]}, limit {SKEW_MAX:.3f} ns"
    if worst[0] > SKEW_MAX:
        raise Failure(message)
    return message


def check_insertion(folder, report):
    report.line(f"insertion: late arrival of the rising edge from the {CORE_CLOCK} port, derated 5% late, at the")
    report.line("latest register or memory clock pin, normal operation at the slow corner")
    arrivals = Arrivals(folder, "func", "slow")
    rows = clock_sets(arrivals)[f"clock {CORE_CLOCK}"]
    latest = None
    for kind in SINKS:
        pins = [row for row in rows if row["kind"] == kind]
        if not pins:
            continue
        row = max(pins, key=lambda row: timed(row, "late_rise")[0])
        report.line(f"latest {kind}: {row['late_rise']:.3f} ns at {row['pin']} ({len(pins)} pins)")
        if latest is None or row["late_rise"] > latest["late_rise"]:
            latest = row
    report.line(f"limit {INSERTION_MAX:.3f} ns")
    message = f"late insertion {latest['late_rise']:.3f} ns at {latest['pin']}, limit {INSERTION_MAX:.3f} ns"
    if latest["late_rise"] > INSERTION_MAX:
        raise Failure(message)
    return message


def check_separation(folder, report):
    report.line("separation in scan shift: over every register A of group g and B of group g+1, the early")
    report.line("arrival at B less the late arrival at A, rising edge with 5% early and late derates, plus")
    report.line("the late less early arrival at the last pin of the clock tree that both paths share; the")
    report.line("figure without it is given beside it")
    worst = None
    for corner in ("slow", "typ", "fast"):
        arrivals = Arrivals(folder, "shift", corner)
        sets = clock_sets(arrivals)
        for group in range(GROUPS - 1):
            before = [row for row in sets[f"group {group}"] if row["kind"] == "register"]
            after = [row for row in sets[f"group {group + 1}"] if row["kind"] == "register"]
            pair, plain = worst_pair(arrivals, before, after)
            separation = -pair[0]
            report.line(f"{corner} group {group} to {group + 1}: {separation:.3f} ns, without removal {-plain[0]:.3f} ns")
            report.line(f"  {describe(arrivals, pair)}")
            if worst is None or separation < worst[0]:
                worst = (separation, f"{corner} group {group} to {group + 1}")
    report.line(f"limit at least {SEPARATION_MIN:.3f} ns")
    message = f"least separation {worst[0]:.3f} ns at {worst[1]}, limit {SEPARATION_MIN:.3f} ns"
    if worst[0] < SEPARATION_MIN:
        raise Failure(message)
    return message


def launching(arrivals, pad):
    """Give the tree keys of the register clock pins that launch a pad."""
    if pad["parent"] == "-":
        raise Failure(f"no register launches {pad['pin']} at the {arrivals.corner} corner")
    keys = []
    for pin in pad["parent"].split(","):
        found = arrivals.sink_keys.get(pin, [])
        if len(found) != 1:
            raise Failure(f"{pad['pin']} is launched from {pin}, which the clock trees hold {len(found)} times")
        keys.append(found[0])
    return keys


def check_ds1(folder, report):
    report.line("pair skew at the outside pins of the output pads with the 10 pF board load: the late")
    report.line("arrival of either pin less the early arrival of the other, every edge of one against every")
    report.line("edge of the other, less the late less early arrival at the last clock pin that the launching")
    report.line("registers' clock paths share; the larger way is the pair's figure, signed + when")
    report.line("ds1_data is the later; the figure without the removal is given beside it")
    worst = None
    for corner in ("slow", "typ", "fast"):
        arrivals = Arrivals(folder, "func", corner)
        pads = {row["clock"]: row for row in arrivals.rows if row["kind"] == "pad"}
        figures = []
        for channel in range(CHANNELS):
            data = pads.get(f"ds1_data[{channel}]")
            clock = pads.get(f"ds1_clk[{channel}]")
            if data is None or clock is None:
                raise Failure(f"no arrival at the pads of DS1 pair {channel} at the {corner} corner")
            removed = min(arrivals.pessimism(arrivals.common_node(first, second))
                          for first in launching(arrivals, data) for second in launching(arrivals, clock))
            later = {}
            for name, late_pad, early_pad in (("data", data, clock), ("clock", clock, data)):
                later[name] = max(timed(late_pad, f"late_{late_edge}")[0] - timed(early_pad, f"early_{early_edge}")[0]
                                  for late_edge in EDGES for early_edge in EDGES)
            plain = max(later.values())
            figure = later["data"] - removed if later["data"] >= later["clock"] else removed - later["clock"]
            figures.append((abs(figure), figure, channel, plain, removed))
        largest = max(figures)
        report.line(f"{corner}: largest pair skew {largest[1]:+.3f} ns on channel {largest[2]}, "
                    f"{largest[4]:.3f} ns removed, without removal {largest[3]:.3f} ns; "
                    f"smallest {min(figures)[0]:.3f} ns")
        report.line(f"{corner} pairs: " + " ".join(f"{f[2]}:{f[1]:+.2f}" for f in sorted(figures, key=lambda f: f[2])))
        if worst is None or largest[0] > worst[0]:
            worst = (largest[0], f"{corner} channel {largest[2]}")
    report.line(f"limit {DS1_SKEW_MAX:.3f} ns")
    message = f"largest pair skew {worst[0]:.3f} ns at {worst[1]}, limit {DS1_SKEW_MAX:.3f} ns"
    if worst[0] > DS1_SKEW_MAX:
        raise Failure(message)
    return message


RULES = {
    "clock_skew": ("clock skew within each shift group and over each clock's register and memory pins", check_skew),
    "clock_insertion": ("insertion delay from the clock port to the registers and memories", check_insertion),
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
