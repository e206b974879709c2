#!/usr/bin/env python3
"""Liberty that each of the sign-off's timing sessions read.

The sign-off judges cells defined in two Liberty files only at a corner that holds
files of the project's own; at a corner of the kit's files alone, as here, it does
not. This rule stands in: in every session of a sign-off run's timing folder it
reads the list of Liberty files that the session loaded, and fails where a cell
of the layout is defined in more than one of them.
"""

import argparse
import collections
import os
import re
import sys
from pathlib import Path

from checklib import Failure, need, run, run_cases

# The session script's list of the Liberty files it reads, one quoted path each
LIBS_LINE = re.compile(r"^set ::so::libs \[list((?: \"[^\"]+\")+)\]$", re.M)
CELL = re.compile(r'(?m)^\s*cell\s*\(\s*"?([^\s")]+)')


def layout_masters(def_path):
    """The masters of the layout's components, by name."""
    text = need(def_path).read_text(errors="replace")
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Failure(f"{def_path} has no COMPONENTS section")
    masters = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", section[1], re.M))
    if not masters:
        raise Failure(f"{def_path} places no component")
    return masters


def session_libs(script):
    """The Liberty files of one session, in the order read."""
    lines = LIBS_LINE.findall(script.read_text(errors="replace"))
    if len(lines) != 1:
        raise Failure(f"{script} holds {len(lines)} lists of Liberty files, not one")
    return [Path(os.path.expandvars(path)) for path in re.findall(r'"([^"]+)"', lines[0])]


def cells_of(path, cache):
    if path not in cache:
        if not path.is_file():
            raise Failure(f"{path} is read by the sign-off but not found")
        cache[path] = set(CELL.findall(path.read_text(errors="replace")))
        if not cache[path]:
            raise Failure(f"{path} defines no cell")
    return cache[path]


def check_defined_once(inputs, report):
    masters = layout_masters(inputs["def"])
    timing = Path(inputs["timing"])
    scripts = sorted(timing.glob("*/*/sta.tcl"))
    if not scripts:
        raise Failure(f"{timing} holds no session script MODE/CORNER/sta.tcl")
    report.line(f"{len(masters)} masters in {inputs['def']}, {len(scripts)} sessions in {timing}")
    cache, twice, pads = {}, [], collections.defaultdict(set)
    for script in scripts:
        mode, corner = script.parent.parent.name, script.parent.name
        libs = session_libs(script)
        where = collections.defaultdict(list)
        # A file read twice defines its cells twice as well
        for path in libs:
            for name in cells_of(path, cache) & masters:
                where[name].append(path.name)
            if "_io_" in path.name:
                pads[corner].add(path.name)
        shadowed = {name: files for name, files in sorted(where.items()) if len(files) > 1}
        report.line(f"{mode} {corner}: {len(libs)} files, {len(where)} masters defined, {len(shadowed)} of them twice or more")
        for name, files in shadowed.items():
            report.line(f"  {name}: {', '.join(files)}")
            twice.append((mode, corner, name, files))
    for corner, names in sorted(pads.items()):
        report.line(f"pad Liberty at {corner}: {', '.join(sorted(names))}")
    if twice:
        mode, corner, name, files = twice[0]
        cells = len({entry[2] for entry in twice})
        raise Failure(f"{cells} cell{'s' * (cells != 1)} of the layout defined twice in Liberty, such as {name} "
                      f"in {mode} {corner} ({', '.join(files)})")
    return f"every master of the layout is defined once in each of the {len(scripts)} sessions"


RULES = {
    "liberty": ("each cell of the layout defined in one Liberty file per timing session", check_defined_once),
}


def main():
    parser = argparse.ArgumentParser(description="Hold each sign-off timing session to one Liberty view of each cell.")
    parser.add_argument("--timing", default="build/signoff/flatiron_vtm/timing", help="a sign-off run's timing folder")
    parser.add_argument("--def", dest="def_", default="build/flow/final.def", help="the layout the run judged")
    parser.add_argument("--out", default="build/checks", help="folder of the summaries")
    parser.add_argument("--cases", help="folder of bad inputs that must each fail")
    args = parser.parse_args()

    if args.cases:
        def case_inputs(case):
            return {"timing": case / "timing", "def": case / "layout.def"}

        sys.exit(0 if run_cases(RULES, args.cases, case_inputs, Path(args.out) / "cases") else 1)
    print(f"Checking {args.timing} against {args.def_}")
    failed = run(RULES, list(RULES), {"timing": args.timing, "def": args.def_}, args.out)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
