#!/usr/bin/env python3
"""Power of two releases side by side."""

import argparse
import sys

from power_breakdown import simple_table


class InputError(Exception):
    pass


# Tables of a breakdown

def section_table(path, title):
    with open(path) as handle:
        lines = handle.read().splitlines()
    for index in range(len(lines) - 1):
        if lines[index] == title and set(lines[index + 1]) == {"-"}:
            break
    else:
        raise InputError(f"{path}: no section '{title}'")

    start = index + 2
    while start < len(lines) and not lines[start].startswith("="):
        start += 1
    if start >= len(lines):
        raise InputError(f"{path}: section '{title}' has no table")
    rule = lines[start]
    spans = []
    column = 0
    for part in rule.split("  "):
        if part:
            spans.append((column, column + len(part)))
        column += len(part) + 2
    if not spans or any(set(rule[a:b]) != {"="} for a, b in spans):
        raise InputError(f"{path}: section '{title}' has an unreadable rule line")

    def cells(line):
        return [line[a:b if number < len(spans) - 1 else None].strip() for number, (a, b) in enumerate(spans)]

    headings = cells(lines[start + 1])
    if lines[start + 2] != rule:
        raise InputError(f"{path}: section '{title}' has no rule under its headings")
    rows = {}
    index = start + 3
    while index < len(lines) and lines[index] != "":
        line = lines[index]
        index += 1
        if line == rule:
            continue
        row = cells(line)
        if not row[0] or row[0] in rows:
            raise InputError(f"{path}: section '{title}' has a blank or repeated row name in '{line}'")
        rows[row[0]] = dict(zip(headings, row))
    if index >= len(lines) or lines[index - 1] != rule:
        raise InputError(f"{path}: section '{title}' does not end with a rule line")
    if not rows:
        raise InputError(f"{path}: section '{title}' has no rows")
    return headings, rows


def number(path, row, column):
    text = row.get(column)
    if text is None:
        raise InputError(f"{path}: no column '{column}'")
    try:
        return float(text.replace(",", ""))
    except ValueError:
        raise InputError(f"{path}: '{text}' in column '{column}' is not a number") from None


# Output

def change(before, after):
    return f"{after - before:+.3f}"


def percent(before, after):
    return f"{100 * (after - before) / before:+.1f}" if before else ""


def compare_kinds(arguments):
    _, before = section_table(arguments.before, "By kind")
    _, after = section_table(arguments.after, "By kind")
    if list(before) != list(after):
        raise InputError("the two breakdowns list different kinds")
    rows = []
    for kind in before:
        if kind == "all kinds":
            rows.append("-")
        old = number(arguments.before, before[kind], "total mW")
        new = number(arguments.after, after[kind], "total mW")
        cells = int(number(arguments.after, after[kind], "cells"))
        rows.append([kind, f"{cells:,}", f"{old:.3f}", f"{new:.3f}", change(old, new), percent(old, new)])
    return simple_table(
        ["kind", f"cells, {arguments.after_name}", f"{arguments.before_name} mW", f"{arguments.after_name} mW", "change mW", "change %"],
        rows,
    )


def compare_units(arguments):
    _, before = section_table(arguments.before, "By unit and kind")
    _, after = section_table(arguments.after, "By unit and kind")
    if set(before) != set(after):
        missing = sorted(set(before) ^ set(after))
        raise InputError(f"the two breakdowns list different units: {', '.join(missing)}")
    rows = []
    for unit in after:
        if unit == "all units":
            rows.append("-")
        values = []
        for column in ("flops mW", "clock mW", "total mW"):
            values.append((number(arguments.before, before[unit], column), number(arguments.after, after[unit], column)))
        (flops_old, flops_new), (clock_old, clock_new), (total_old, total_new) = values
        rows.append([unit, f"{flops_old:.3f}", f"{flops_new:.3f}", f"{clock_old:.3f}", f"{clock_new:.3f}",
                     f"{total_old:.3f}", f"{total_new:.3f}", change(total_old, total_new)])
    names = arguments.before_name, arguments.after_name
    return simple_table(
        ["unit", f"flops {names[0]}", f"flops {names[1]}", f"clock {names[0]}", f"clock {names[1]}",
         f"total {names[0]}", f"total {names[1]}", "change"],
        rows,
    )


def main():
    parser = argparse.ArgumentParser(description="Compare two power breakdowns by kind and by unit.")
    parser.add_argument("before", help="breakdown of the earlier release")
    parser.add_argument("after", help="breakdown of the later release")
    parser.add_argument("--before-name", default="before")
    parser.add_argument("--after-name", default="after")
    arguments = parser.parse_args()

    kinds = compare_kinds(arguments)
    units = compare_units(arguments)
    print(f"Power by kind, {arguments.before_name} and {arguments.after_name}\n")
    print(kinds)
    print(f"Power by unit in mW, {arguments.before_name} and {arguments.after_name}\n")
    print(units)


if __name__ == "__main__":
    try:
        main()
    except (InputError, OSError) as error:
        print(f"power_compare: {error}", file=sys.stderr)
        sys.exit(1)
