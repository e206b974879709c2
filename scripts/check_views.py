#!/usr/bin/env python3
"""Hand-off views check."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db

from check_floorplan import kit_lefs, read_lefs
from checklib import Failure, need, run, run_cases

TOP = "flatiron_vtm"
THREADS = "4"

# The kit's layer map: the seal ring and the fill of each filled layer
SEAL_RING = (39, 0)
FILL_LAYERS = {
    "Activ": (1, 22), "GatPoly": (5, 22), "Metal1": (8, 22), "Metal2": (10, 22), "Metal3": (30, 22),
    "Metal4": (50, 22), "Metal5": (67, 22), "TopMetal1": (126, 22), "TopMetal2": (134, 22),
}

# A warning or error of OpenROAD, OpenSTA or the checks' own scripts
MESSAGE = re.compile(r"^\s*(\[(WARNING|ERROR)\b|(Warning|Error)\b)")
TOKEN = re.compile(r"\\\S+|[(){},;.]|[^\s(){},;.\\]+")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;\s]+)\s*;", re.M)
SUPPLY_USES = ("POWER", "GROUND")
CONSTANTS = {"1'b1": "POWER", "1'b0": "GROUND"}


# Inputs

def view_names(corners, modes):
    names = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v", f"{TOP}_pg.v"]
    names += [f"{TOP}_{corner}.{kind}" for kind in ("lib", "spef") for corner in corners]
    names += [f"{TOP}_{mode}.sdc" for mode in modes]
    return names


def view(inputs, name):
    return need(inputs["files"][name])


def run_tool(command, inputs, name, environment):
    """Run a tool that reads a view, and give its lines.

    A FAIL line of the script, any warning or error of the tool and a nonzero exit
    status each fail the check.
    """
    log = Path(inputs["work"]) / f"{name}.log"
    log.parent.mkdir(parents=True, exist_ok=True)
    result = subprocess.run(command, env={**os.environ, **environment}, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    log.write_text(result.stdout)
    lines = result.stdout.splitlines()
    failures = [line[len("FAIL: "):] for line in lines if line.startswith("FAIL: ")]
    if failures:
        raise Failure(f"{failures[0]} (log {log})")
    messages = [line.strip() for line in lines if MESSAGE.match(line)]
    if messages:
        raise Failure(f"{len(messages)} warning and error lines, the first: {messages[0]} (log {log})")
    if result.returncode:
        raise Failure(f"{command[0]} ended with exit status {result.returncode} (log {log})")
    return lines


def openroad(script, inputs, name, environment):
    return run_tool(["openroad", "-exit", "-no_init", "-no_splash", "-threads", THREADS, script],
                    inputs, name, environment)


def sta(script, inputs, name, environment):
    return run_tool(["sta", "-no_init", "-no_splash", "-exit", "-threads", THREADS, script], inputs, name, environment)


# Netlists

def read_declarations(path):
    """Give the ports of the top module as (direction, msb, lsb, name), msb None for a scalar."""
    text = need(path).read_text()
    header = text[:text.find("\n wire") if "\n wire" in text else len(text)]
    return [(direction, int(msb) if msb else None, int(lsb) if lsb else None, name)
            for direction, msb, lsb, name in DECLARATION.findall(header)]


def read_ports(path):
    """Give each port bit with its direction."""
    ports = {}
    for direction, msb, lsb, name in read_declarations(path):
        if msb is None:
            ports[name] = direction
        else:
            for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


def read_instances(path):
    """Give each instance its master and the expression on each of its pins."""
    tokens = TOKEN.findall(need(path).read_text())
    instances = {}
    position = tokens.index(";") + 1
    while position < len(tokens):
        word = tokens[position]
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire", "assign"):
            position = tokens.index(";", position) + 1
            continue
        master, name = word, tokens[position + 1]
        if tokens[position + 2] != "(":
            raise Failure(f"{path}: cannot read the statement of {name}")
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "." or tokens[position + 2] != "(":
                raise Failure(f"{path}: cannot read the pins of {name}")
            pin = tokens[position + 1].lstrip("\\")
            depth = 0
            start = position + 3
            position = start
            while depth or tokens[position] != ")":
                depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                position += 1
            pins[pin] = " ".join(tokens[start:position])
            position += 1
        instances[name] = (master, pins)
        position += 2
    return instances


def write_wrapper(netlist, path):
    """Write a top that ties every port of the netlist to the model of the chip."""
    declarations = read_declarations(netlist)
    lines = [f"module {TOP}_wrapper ({', '.join(name for *_, name in declarations)});"]
    for direction, msb, lsb, name in declarations:
        bits = f"[{msb}:{lsb}] " if msb is not None else ""
        lines.append(f"  {direction} {bits}{name};")
    connections = ", ".join(f".{name}({name})" for *_, name in declarations)
    lines += [f"  {TOP} chip ({connections});", "endmodule", ""]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines))


# Checks

def check_gds(inputs, report):
    path = view(inputs, f"{TOP}.gds")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Failure(f"KLayout cannot read {path}: {str(error).splitlines()[0]}")
    tops = [cell.name for cell in layout.top_cells()]
    report.line(f"{path}: {layout.cells()} cells, top cells {', '.join(tops)}")
    if tops != [TOP]:
        raise Failure(f"top cells are {', '.join(tops) or 'none'}, not {TOP} alone")
    top = layout.top_cell()
    box = top.dbbox()
    report.line(f"top cell box {box.width():.3f} x {box.height():.3f} um")

    # Compare the box with the die of the abstract
    die = lef_size(view(inputs, f"{TOP}.lef"))
    if abs(box.width() - die[0]) > 1e-3 or abs(box.height() - die[1]) > 1e-3:
        raise Failure(f"top cell box {box.width():.3f} x {box.height():.3f} um, die {die[0]:.3f} x {die[1]:.3f} um")

    # Find the layout of every cell that the netlist places
    masters = {master for master, _ in read_instances(view(inputs, f"{TOP}_pg.v")).values()}
    missing = sorted(master for master in masters
                     if not layout.has_cell(master) or layout.cell(master).bbox().empty())
    report.line(f"{len(masters)} masters placed, {len(missing)} without a layout")
    if missing:
        raise Failure(f"no layout for {len(missing)} masters: {', '.join(missing[:5])}")

    # Find the seal ring and the fill
    empty = []
    for name, (number, datatype) in [("EdgeSeal", SEAL_RING), *FILL_LAYERS.items()]:
        index = layout.find_layer(number, datatype)
        if index is None or top.begin_shapes_rec(index).at_end():
            empty.append(f"{name} {number}/{datatype}")
    report.line(f"seal ring and fill on {len(FILL_LAYERS)} layers: {'missing ' + ', '.join(empty) if empty else 'present'}")
    if empty:
        raise Failure(f"no shapes on {', '.join(empty)}")
    return f"one top cell {TOP}, {box.width():.0f} um square, seal ring, fill and {len(masters)} masters"


def lef_size(path):
    match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", need(path).read_text(), re.M)
    if not match:
        raise Failure(f"{path} gives no SIZE")
    return float(match.group(1)), float(match.group(2))


def check_lef(inputs, report):
    lines = openroad("flow/check_view_lef.tcl", inputs, "lef", {
        "VIEW_TECH_LEF": str(inputs["tech_lef"]), "VIEW_LEF": str(view(inputs, f"{TOP}.lef")), "VIEW_TOP": TOP})
    macro = next((line.split() for line in lines if line.startswith("macro ")), None)
    if macro is None:
        raise Failure("OpenROAD listed no macro")
    report.line(" ".join(macro))
    if macro[3] != "BLOCK":
        raise Failure(f"class {macro[3]}, not BLOCK")

    # Compare the pins with the ports of both netlists
    pins = {}
    for line in lines:
        if line.startswith("pin "):
            _, name, direction, use, shapes, *_ = line.split()
            pins[name] = (direction.lower(), use, int(shapes))
            if not int(shapes):
                raise Failure(f"pin {name} has no shape")
    ports = read_ports(view(inputs, f"{TOP}.v"))
    supplies = set(read_ports(view(inputs, f"{TOP}_pg.v"))) - set(ports)
    signals = {name for name, (_, use, _) in pins.items() if use not in SUPPLY_USES}
    supply_pins = {name for name, (_, use, _) in pins.items() if use in SUPPLY_USES}
    report.line(f"{len(signals)} signal pins, {len(supply_pins)} supply pins ({', '.join(sorted(supply_pins))})")
    compare_names("LEF pins", signals, "netlist ports", set(ports))
    compare_names("LEF supply pins", supply_pins, "supply ports", supplies)
    wrong = sorted(name for name in signals if pins[name][0] != ports[name])
    if wrong:
        raise Failure(f"{len(wrong)} pins differ in direction from the netlist: {', '.join(wrong[:5])}")
    return f"{macro[1]} {macro[5]} x {macro[6]} um, {len(pins)} pins as in the netlists"


def compare_names(what, names, against, expected):
    differences = []
    for count, kind, listed in ((len(expected - names), "missing", sorted(expected - names)),
                                (len(names - expected), "extra", sorted(names - expected))):
        if count:
            differences.append(f"{count} {kind} ({', '.join(listed[:4])})")
    if differences:
        raise Failure(f"{what} and {against} differ: {', '.join(differences)}")


def check_liberty(inputs, report, corner):
    netlist = view(inputs, f"{TOP}.v")
    wrapper = Path(inputs["work"]) / f"{TOP}_wrapper.v"
    write_wrapper(netlist, wrapper)
    lines = sta("flow/check_view_lib.tcl", inputs, f"liberty_{corner}", {
        "VIEW_LIB": str(view(inputs, f"{TOP}_{corner}.lib")), "VIEW_TOP": TOP, "VIEW_WRAPPER": str(wrapper)})

    # Compare the pins with the netlist's ports, leaving out the bus pins over the bits
    pins = dict(line.split()[1:3] for line in lines if line.startswith("pin "))
    buses = {name.split("[")[0] for name in pins if "[" in name}
    pins = {name: direction for name, direction in pins.items() if name not in buses}
    ports = read_ports(netlist)
    compare_names("Liberty pins", set(pins), "netlist ports", set(ports))
    wrong = sorted(name for name in pins if pins[name] != ports[name])
    if wrong:
        raise Failure(f"{len(wrong)} pins differ in direction from the netlist: {', '.join(wrong[:5])}")

    # Count the arcs and find a clock arc to every output
    arcs = [line.split(maxsplit=3)[1:] for line in lines if line.startswith("arc ")]
    roles = Counter(role for _, _, role in arcs)
    report.line(f"{len(pins)} pins, {len(arcs)} arcs: " + ", ".join(f"{count} {role}" for role, count in sorted(roles.items())))
    clocked = {to for _, to, role in arcs if role == "Reg Clk to Q"}
    outputs = {name for name, direction in ports.items() if direction == "output"}
    unclocked = sorted(outputs - clocked)
    if unclocked:
        raise Failure(f"{len(unclocked)} outputs without a clock arc: {', '.join(unclocked[:5])}")
    if not roles["setup"] or not roles["hold"]:
        raise Failure(f"{roles['setup']} setup and {roles['hold']} hold checks")
    checked = {to for _, to, role in arcs if role in ("setup", "hold")}
    clocks = {to for _, to, role in arcs if role in ("period", "width")}
    free = sorted(name for name, direction in ports.items() if direction == "input" and name not in checked | clocks)
    report.line(f"inputs without a check: {', '.join(free) or 'none'}")
    linked = next((line for line in lines if line.startswith("linked ")), None)
    if linked is None:
        raise Failure("the wrapper was not linked")
    return f"{len(pins)} pins as in the netlist, {len(arcs)} arcs, a clock arc to each of {len(outputs)} outputs, wrapper linked"


def check_equivalence(inputs, report):
    netlist = view(inputs, f"{TOP}.v")
    folder = Path(inputs["work"]) / "equivalence"
    log = Path(inputs["work"]) / "netlist.log"
    command = [*inputs["equivalence"], f"NETLIST={netlist}", f"EQUIV_DIR={folder}"]
    report.line(" ".join(command))
    with log.open("w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    if status:
        raise Failure(f"{netlist} is not proved equal to the RTL (exit status {status}, log {log})")
    return f"{netlist} equals the RTL"


def check_supply_netlist(inputs, report):
    masters = read_lefs(kit_lefs())
    plain_path = view(inputs, f"{TOP}.v")
    supplied_path = view(inputs, f"{TOP}_pg.v")
    plain = read_instances(plain_path)
    supplied = read_instances(supplied_path)
    ports = read_ports(plain_path)
    supplied_ports = read_ports(supplied_path)
    supplies = set(supplied_ports) - set(ports)
    report.line(f"{len(supplied)} instances with supply pins, {len(plain)} without; supply ports {', '.join(sorted(supplies))}")
    compare_names("ports of the supply netlist", set(supplied_ports) - supplies, "netlist ports", set(ports))

    # Tie every supply pin, and keep each pin name on one supply
    problems = []
    uses = defaultdict(set)
    pin_nets = defaultdict(set)
    physical = 0
    for name, (master, pins) in supplied.items():
        if master not in masters:
            problems.append(f"{name}: master {master} has no LEF")
            continue
        lef_pins = masters[master]["pins"]
        buses = {pin.split("[")[0] for pin in lef_pins if "[" in pin}
        for pin in sorted(set(pins) - set(lef_pins) - buses):
            problems.append(f"{name}: {master} has no pin {pin}")
        for pin, info in lef_pins.items():
            if info["use"] not in SUPPLY_USES:
                continue
            net = pins.get(pin)
            if net not in supplies:
                problems.append(f"{name}: supply pin {pin} on {net or 'nothing'}")
                continue
            uses[net].add(info["use"])
            pin_nets[pin].add(net)

        # Hold the instance to the netlist without supply pins
        if name not in plain:
            if any(info["use"] not in SUPPLY_USES for info in lef_pins.values()):
                problems.append(f"{name} ({master}) is missing from {plain_path}")
            physical += 1
            continue
        plain_master, plain_pins = plain[name]
        if plain_master != master:
            problems.append(f"{name}: {plain_master} in one netlist, {master} in the other")
        for pin, expression in plain_pins.items():
            if pins.get(pin) == expression:
                continue
            if expression in CONSTANTS and pins.get(pin) in supplies:
                uses[pins[pin]].add(CONSTANTS[expression])
                continue
            problems.append(f"{name}: pin {pin} on {expression} in one netlist, {pins.get(pin)} in the other")
    for name in sorted(set(plain) - set(supplied)):
        problems.append(f"{name} is missing from {supplied_path}")
    for net, kinds in sorted(uses.items()):
        if len(kinds) > 1:
            problems.append(f"supply {net} ties both power and ground pins")
    for pin, nets in sorted(pin_nets.items()):
        if len(nets) > 1:
            problems.append(f"supply pin {pin} is tied to {', '.join(sorted(nets))}")
    tied = sum(1 for _, pins in supplied.values() for pin in pins if pins[pin] in supplies)
    report.line(f"{tied} pins tied to supplies, {physical} instances without signal pins")
    report.line("supply of each pin name: " + ", ".join(f"{pin} {'/'.join(sorted(nets))}" for pin, nets in sorted(pin_nets.items())))
    for problem in problems[:20]:
        report.line(problem)
    if problems:
        raise Failure(f"{len(problems)} faults, the first: {problems[0]}")
    return f"{len(supplied)} instances, every supply pin tied, signals as in the netlist without supply pins"


def check_spef(inputs, report, corner):
    lines = sta("flow/check_view_netlist.tcl", inputs, f"spef_{corner}", {
        "VIEW_LIBS": " ".join(inputs["libs"][corner]), "VIEW_NETLIST": str(view(inputs, f"{TOP}.v")),
        "VIEW_TOP": TOP, "VIEW_SPEF": str(view(inputs, f"{TOP}_{corner}.spef"))})
    counts = {}
    for line in lines:
        match = re.match(r"^(unannotated|partially annotated) drivers (\d+)$", line)
        if match:
            counts[match.group(1)] = match.group(2)
    if len(counts) != 2:
        raise Failure("the timer gave no count of annotated drivers")
    partial = int(counts["partially annotated"])

    # A driver without a load has no wire to annotate
    drivers = [line.split() for line in lines if line.startswith("unannotated ") and " loads " in line]
    loaded = [name for _, name, _, loads in drivers if int(loads)]
    unloaded = [name for _, name, _, loads in drivers if not int(loads)]
    report.line(f"{counts['unannotated']} drivers without parasitics, {len(unloaded)} of them without a load; "
                f"{partial} partly annotated")
    if unloaded:
        more = f" and {len(unloaded) - 3} more" if len(unloaded) > 3 else ""
        report.line(f"open outputs: {', '.join(unloaded[:3])}{more}")
    for name in loaded[:10]:
        report.line(f"unannotated: {name}")
    if loaded or partial:
        raise Failure(f"drivers with loads but no parasitics: {len(loaded)}, partly annotated: {partial}")
    return f"every loaded driver annotated ({len(unloaded)} open outputs without a wire)"


def check_sdc(inputs, report, mode):
    lines = sta("flow/check_view_netlist.tcl", inputs, f"sdc_{mode}", {
        "VIEW_LIBS": " ".join(inputs["libs"][inputs["sdc_corner"]]), "VIEW_NETLIST": str(view(inputs, f"{TOP}.v")),
        "VIEW_TOP": TOP, "VIEW_SDC": str(view(inputs, f"{TOP}_{mode}.sdc"))})
    clocks = next((line[len("clocks "):].strip() for line in lines if line.startswith("clocks ")), "")
    if not clocks:
        raise Failure("the constraints define no clock")
    report.line(f"clocks {clocks}")
    return f"read against the netlist without a warning, clocks {clocks}"


def make_rules(corners, modes):
    rules = {
        "gds": ("the GDS reads in KLayout with one top cell, its seal ring, fill and each cell's layout", check_gds),
        "lef": ("the abstract reads in OpenROAD with the pins of the netlists", check_lef),
    }
    for corner in corners:
        rules[f"liberty_{corner}"] = (f"the {corner} timing model reads in OpenSTA and links",
                                      lambda inputs, report, corner=corner: check_liberty(inputs, report, corner))
    rules["netlist"] = ("the netlist without supply pins equals the RTL", check_equivalence)
    rules["supply_netlist"] = ("the netlist with supply pins ties every supply pin", check_supply_netlist)
    for corner in corners:
        rules[f"spef_{corner}"] = (f"the {corner} parasitics annotate every loaded net",
                                   lambda inputs, report, corner=corner: check_spef(inputs, report, corner))
    for mode in modes:
        rules[f"sdc_{mode}"] = (f"the {mode} constraints match the netlist",
                                lambda inputs, report, mode=mode: check_sdc(inputs, report, mode))
    return rules


def case_files(case, views, names, work):
    """Give the views with those of the case in their place.

    A case holds a view of its own, NAME.sed to edit a copy of the view, or NAME.cut
    with the share of the view's bytes that a truncated copy keeps.
    """
    files = {name: Path(views) / name for name in names}
    for name in names:
        edited = Path(work) / name
        if (case / name).exists():
            files[name] = case / name
        elif (case / f"{name}.sed").exists():
            edited.parent.mkdir(parents=True, exist_ok=True)
            with edited.open("w") as output:
                subprocess.run(["sed", "-f", str(case / f"{name}.sed"), str(need(files[name]))], stdout=output, check=True)
            files[name] = edited
        elif (case / f"{name}.cut").exists():
            share = float((case / f"{name}.cut").read_text())
            edited.parent.mkdir(parents=True, exist_ok=True)
            with need(files[name]).open("rb") as source:
                edited.write_bytes(source.read(int(files[name].stat().st_size * share)))
            files[name] = edited
    return files


def main():
    parser = argparse.ArgumentParser(description="Check that each hand-off view can be used.")
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--out", default="build/views_work/check", help="folder of the summaries and logs")
    parser.add_argument("--corners", required=True, help="corners, parted by spaces")
    parser.add_argument("--modes", required=True, help="modes, parted by spaces")
    parser.add_argument("--libs", action="append", default=[], metavar="CORNER=FILES",
                        help="the kit's Liberty of one corner, parted by spaces")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--equivalence", required=True, help="command that runs the equivalence check")
    parser.add_argument("--only", help="rules to run, parted by commas")
    parser.add_argument("--cases", help="folder of bad inputs that must each fail")
    args = parser.parse_args()

    corners = args.corners.split()
    modes = args.modes.split()
    rules = make_rules(corners, modes)
    libs = {corner: files.split() for corner, files in (entry.split("=", 1) for entry in args.libs)}
    missing = [corner for corner in corners if corner not in libs]
    if missing:
        parser.error(f"no --libs for {missing}")
    names = view_names(corners, modes)

    def inputs(files, work):
        return {"files": files, "work": work, "libs": libs, "sdc_corner": corners[0],
                "tech_lef": Path(args.tech_lef), "equivalence": shlex.split(args.equivalence)}

    if args.cases:
        def case_inputs(case):
            work = Path(args.out) / "cases" / case.name
            return inputs(case_files(case, args.views, names, work), work)

        sys.exit(0 if run_cases(rules, args.cases, case_inputs, Path(args.out) / "cases") else 1)
    selected = args.only.split(",") if args.only else list(rules)
    unknown = [name for name in selected if name not in rules]
    if unknown:
        parser.error(f"unknown rules {unknown}")
    files = {name: Path(args.views) / name for name in names}
    failed = run(rules, selected, inputs(files, Path(args.out)), args.out)
    print(f"views: {len(selected) - len(failed)} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
