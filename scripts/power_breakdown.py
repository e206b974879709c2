#!/usr/bin/env python3
"""Power breakdown by kind, unit and flop load rate."""

import argparse
import collections
import math
import re
import sys
import time


class InputError(Exception):
    pass


START = time.monotonic()


def progress(message):
    print(f"[{time.monotonic() - START:6.1f} s] {message}", file=sys.stderr, flush=True)


# Cell kinds

KINDS = [
    ("context", "context macros"),
    ("store", "store banks"),
    ("flop", "flip-flops"),
    ("clock", "clock network"),
    ("logic", "combinational logic"),
    ("pad", "pads"),
    ("fill", "fill, taps, antenna"),
]

PHYSICAL_CELL = re.compile(
    r"^(sg13g2_fill_\d+|sg13g2_decap_\d+|sg13g2_.*tap.*|sg13g2_antennanp|sg13g2_Filler\d+|sg13g2_Corner|bondpad_\w+)$"
)
SUPPLY_PAD = re.compile(r"^sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c"}


def is_output(cell, pin):
    if pin in OUTPUT_PINS or pin.startswith(("A_DOUT[", "B_DOUT[")):
        return True
    return cell.startswith("sg13g2_IOPadOut") and pin == "pad"


def is_sequential(pins):
    return "Q" in pins and ("CLK" in pins or "GATE" in pins or "GATE_N" in pins)


def is_clock_pin(cell, pin, pins):
    if is_sequential(pins):
        return pin in ("CLK", "GATE", "GATE_N")
    return cell.startswith("RM_") and pin.endswith("_CLK")


# Units

UNIT_ORDER = [
    "u_rx_bus_if",
    "u_rx_framer",
    "u_packet_decoder",
    "u_config_regs",
    "u_vt_pointer_interp",
    "u_elastic_store",
    "u_vt_pointer_gen",
    "u_tx_bus_if",
    "u_mbist_ctrl",
    "gen_lane[0].u_desync_lane",
    "gen_lane[1].u_desync_lane",
    "gen_lane[2].u_desync_lane",
    "gen_lane[3].u_desync_lane",
    "gen_lane[0].u_ds1_out",
    "gen_lane[1].u_ds1_out",
    "gen_lane[2].u_ds1_out",
    "gen_lane[3].u_ds1_out",
    "test control and clock stagger",
]
TOP_BUFFERS = "top-level buffers"
PAD_RING = "pad ring"
FILL_ROW = "fill and antenna"


def unit_by_name(name):
    if name.startswith("u_core."):
        parts = name.split(".")
        if len(parts) < 3:
            return None
        if parts[1].startswith("gen_lane[") and len(parts) > 3:
            return f"{parts[1]}.{parts[2]}"
        if parts[1] in ("u_test_ctrl", "u_clock_stagger"):
            return "test control and clock stagger"
        return parts[1]
    if name.startswith(("u_pad_", "IO_BOND_", "IO_CORNER_", "IO_FILL_")):
        return PAD_RING
    if name.startswith(("FILLER_", "ANTENNA_", "TAP_")):
        return FILL_ROW
    return None


# Flop load classes

CLASSES = [
    ("every", "every cycle", 0.38),
    ("seven", "about 1 in 7", 0.07),
    ("rows", "1 in 28 or rarer", 1e-5),
    ("rare", "rarely", 0.0),
]
DEPTHS = (3, 2, 4)
MAX_CELLS = 60
MAX_LEAVES = 18

FUNCTIONS = {
    "inv": lambda p, m: m ^ p["A"],
    "buf": lambda p, m: p["A"],
    "dlygate4sd3": lambda p, m: p["A"],
    "and2": lambda p, m: p["A"] & p["B"],
    "and3": lambda p, m: p["A"] & p["B"] & p["C"],
    "and4": lambda p, m: p["A"] & p["B"] & p["C"] & p["D"],
    "nand2": lambda p, m: m ^ (p["A"] & p["B"]),
    "nand3": lambda p, m: m ^ (p["A"] & p["B"] & p["C"]),
    "nand4": lambda p, m: m ^ (p["A"] & p["B"] & p["C"] & p["D"]),
    "nand2b": lambda p, m: m ^ ((m ^ p["A_N"]) & p["B"]),
    "nand3b": lambda p, m: m ^ ((m ^ p["A_N"]) & p["B"] & p["C"]),
    "or2": lambda p, m: p["A"] | p["B"],
    "or3": lambda p, m: p["A"] | p["B"] | p["C"],
    "or4": lambda p, m: p["A"] | p["B"] | p["C"] | p["D"],
    "nor2": lambda p, m: m ^ (p["A"] | p["B"]),
    "nor3": lambda p, m: m ^ (p["A"] | p["B"] | p["C"]),
    "nor4": lambda p, m: m ^ (p["A"] | p["B"] | p["C"] | p["D"]),
    "nor2b": lambda p, m: m ^ (p["A"] | (m ^ p["B_N"])),
    "xor2": lambda p, m: p["A"] ^ p["B"],
    "xnor2": lambda p, m: m ^ p["A"] ^ p["B"],
    "a21o": lambda p, m: (p["A1"] & p["A2"]) | p["B1"],
    "a21oi": lambda p, m: m ^ ((p["A1"] & p["A2"]) | p["B1"]),
    "a22oi": lambda p, m: m ^ ((p["A1"] & p["A2"]) | (p["B1"] & p["B2"])),
    "a221oi": lambda p, m: m ^ ((p["A1"] & p["A2"]) | (p["B1"] & p["B2"]) | p["C1"]),
    "o21ai": lambda p, m: m ^ ((p["A1"] | p["A2"]) & p["B1"]),
    "mux2": lambda p, m: (p["A0"] & (m ^ p["S"])) | (p["A1"] & p["S"]),
}
TRANSPARENT = {"inv", "buf", "dlygate4sd3"}


def base_name(cell):
    return re.sub(r"_\d+$", "", cell.removeprefix("sg13g2_"))


# Reading the power table

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_power(path):
    progress(f"reading the power table {path}")
    rows = {}
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != HEADER:
                raise InputError(f"{path}:1: header is {header}, expected {HEADER}")
            for number, line in enumerate(handle, start=2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6 or not line.endswith("\n"):
                    raise InputError(f"{path}:{number}: expected 6 tab-separated fields and a line end: {line[:120]!r}")
                try:
                    values = [float(text) for text in fields[2:]]
                except ValueError:
                    raise InputError(f"{path}:{number}: a power field is not a number: {line[:120]!r}") from None
                # Internal power may fall below zero, as the kit's antenna cell's does.
                if not all(math.isfinite(value) for value in values) or values[1] < 0 or values[2] < 0:
                    raise InputError(f"{path}:{number}: a power field is not finite, or switching or leakage is negative: {line[:120]!r}")
                if abs(sum(values[:3]) - values[3]) > 1e-6 * abs(values[3]) + 1e-18:
                    raise InputError(f"{path}:{number}: total_w differs from the sum of its parts: {line[:120]!r}")
                if fields[0] in rows:
                    raise InputError(f"{path}:{number}: instance {fields[0]} appears twice")
                rows[fields[0]] = (fields[1], *values)
    except OSError as error:
        raise InputError(f"cannot read the power table: {error}") from None
    if not rows:
        raise InputError(f"{path}: no instance rows")
    total = sum(row[4] for row in rows.values())
    progress(f"  {len(rows)} instances, {total * 1e3:.3f} mW")
    return rows


# Reading the netlist

CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s*|[^()\s]*)\s*\)")
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)$", re.S)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    if re.fullmatch(r"\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+", text):
        return None
    return text


def read_netlist(path):
    progress(f"reading the netlist {path}")
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"cannot read the netlist: {error}") from None
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    if len(re.findall(r"^\s*module\s", text, flags=re.M)) != 1:
        raise InputError(f"{path}: expected one flat module")
    head = re.search(r"^\s*module\s+(\w+)\s*\((.*?)\)\s*;", text, flags=re.S | re.M)
    if not head:
        raise InputError(f"{path}: no module header")
    body = text[head.end():]
    if not re.search(r"\bendmodule\s*$", body):
        raise InputError(f"{path}: the module has no endmodule at the end, the file may be truncated")
    body = re.sub(r"\bendmodule\s*$", "", body)

    instances = {}
    inputs = set()
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ("wire", "output", "inout"):
            continue
        if word == "input":
            names = re.sub(r"^input\s+(\[\d+:\d+\]\s*)?", "", statement)
            bus = re.match(r"^input\s+\[(\d+):(\d+)\]", statement)
            for name in names.split(","):
                name = name.strip()
                if bus:
                    high, low = int(bus.group(1)), int(bus.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        inputs.add(f"{name}[{bit}]")
                else:
                    inputs.add(name)
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise InputError(f"{path}: cannot parse the statement {statement[:160]!r}")
        cell, name, connections = match.groups()
        name = name.removeprefix("\\").strip()
        pins = {}
        for connection in CONNECTION.finditer(connections):
            pin, net = connection.groups()
            if net.startswith("{"):
                members = [net_name(member) for member in net[1:-1].split(",")]
                for bit, member in enumerate(reversed(members)):
                    pins[f"{pin}[{bit}]"] = member
            else:
                pins[pin] = net_name(net) if net.strip() else None
        leftover = CONNECTION.sub("", connections).replace(",", "").strip()
        if leftover:
            raise InputError(f"{path}: cannot parse the connections of {name}: {leftover[:120]!r}")
        if name in instances:
            raise InputError(f"{path}: instance {name} appears twice")
        instances[name] = (cell, pins)

    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if net is None:
                continue
            if is_output(cell, pin):
                if net in drivers:
                    raise InputError(f"{path}: net {net} has two drivers, {drivers[net][0]} and {name}")
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    undriven = [net for net in loads if net not in drivers and net not in inputs and net not in ("VDD", "VSS", "IOVDD", "IOVSS")]
    if undriven:
        raise InputError(f"{path}: {len(undriven)} nets have loads and no driver, first {undriven[0]}")
    progress(f"  {len(instances)} instances, {len(drivers)} driven nets")
    return instances, drivers, loads


# Reading the activity

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    progress(f"reading the activity {path}")
    activity = {}
    applied = False
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, start=1):
                if applied:
                    continue
                text = line.rstrip("\n")
                if text.startswith("foreach ") and "set_power_pin_activity" in text:
                    applied = True
                    continue
                match = ACTIVITY.match(text)
                if not match or not line.endswith("\n"):
                    raise InputError(f"{path}:{number}: not an activity line: {text[:120]!r}")
                try:
                    density, duty = float(match.group(2)), float(match.group(3))
                except ValueError:
                    raise InputError(f"{path}:{number}: density or duty is not a number: {text[:120]!r}") from None
                if not (math.isfinite(density) and density >= 0 and 0 <= duty <= 1):
                    raise InputError(f"{path}:{number}: density or duty out of range: {text[:120]!r}")
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (density, duty)
    except OSError as error:
        raise InputError(f"cannot read the activity: {error}") from None
    if not applied:
        raise InputError(f"{path}: the file ends before the loop that applies the activity, it may be truncated")
    progress(f"  {len(activity)} pins and ports")
    return activity


# Checks across the inputs

def check_inputs(power, instances):
    for name, (cell, _) in instances.items():
        if name not in power:
            raise InputError(f"netlist instance {name} has no row in the power table")
        if power[name][0] != cell:
            raise InputError(f"instance {name} is {cell} in the netlist and {power[name][0]} in the power table")
    for name, row in power.items():
        if name not in instances and not (PHYSICAL_CELL.match(row[0]) or SUPPLY_PAD.match(row[0])):
            raise InputError(f"power table instance {name} ({row[0]}) is not in the netlist and is not a physical cell")


# Clock network

def trace_clock(instances, drivers, loads):
    progress("tracing the clock network back from every clock pin")
    network = set()
    pending = []
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if net is not None and is_clock_pin(cell, pin, pins):
                pending.append(net)
    seen = set()
    roots = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in drivers:
            roots.add(net)
            continue
        name, _ = drivers[net]
        cell, pins = instances[name]
        if cell.startswith("sg13g2_IOPad"):
            roots.add(name)
            continue
        if is_sequential(pins):
            raise InputError(f"clock net {net} is driven by the register {name}, a derived clock that this script does not handle")
        network.add(name)
        kind = base_name(cell)
        if kind == "mux2":
            inputs = ["A0", "A1"]
        elif kind == "slgcp":
            inputs = ["CLK"]
        elif kind in TRANSPARENT:
            inputs = ["A"]
        else:
            raise InputError(f"{name} ({cell}) drives a clock net and is not a buffer, inverter, multiplexer or clock gate")
        pending.extend(pins[pin] for pin in inputs if pins.get(pin))

    # Buffers hanging off the tree without clock loads
    spare = []
    for net in seen:
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if name not in network and base_name(cell) in ("buf", "inv") and pin == "A":
                spare.append(name)
    network.update(spare)
    progress(f"  {len(network)} clock cells, {len(spare)} of them without clock loads, roots {', '.join(sorted(roots))}")
    return network


# Units of unnamed cells

def assign_units(instances, loads, power):
    progress("assigning unnamed cells to units by their loads")
    named = {}
    for name in power:
        unit = unit_by_name(name)
        if unit:
            named[name] = unit
    units = dict(named)
    how = {name: "name" for name in named}
    reach = {}

    def load_units(name):
        stack = [(name, False)]
        while stack:
            current, expanded = stack.pop()
            if current in reach:
                continue
            cell, pins = instances[current]
            outputs = [net for pin, net in pins.items() if net is not None and is_output(cell, pin)]
            sinks = [sink for net in outputs for sink, _ in loads.get(net, [])]
            if not expanded:
                stack.append((current, True))
                for sink in sinks:
                    if sink not in named and sink not in reach:
                        stack.append((sink, False))
                continue
            found = set()
            for sink in sinks:
                if sink in named:
                    found.add(named[sink])
                else:
                    found |= reach.get(sink, set())
            reach[current] = found
        return reach[name]

    for name in instances:
        if name in units:
            continue
        found = load_units(name) - {FILL_ROW}
        if len(found) == 1 and PAD_RING not in found:
            units[name] = next(iter(found))
            how[name] = "loads"
        else:
            units[name] = TOP_BUFFERS
            how[name] = "several units" if len(found) > 1 else "pads or no loads"
    for name in power:
        units.setdefault(name, FILL_ROW if PHYSICAL_CELL.match(power[name][0]) else PAD_RING)
        how.setdefault(name, "physical")
    counts = collections.Counter(how.values())
    progress("  " + ", ".join(f"{count} by {method}" for method, count in counts.items()))
    return units, how


def kind_of(name, cell, pins, clock):
    if cell.startswith("RM_IHPSG13_2P_256x32"):
        return "context"
    if cell.startswith("RM_IHPSG13_2P_1024x32"):
        return "store"
    if cell.startswith("sg13g2_IOPad"):
        return "pad"
    if PHYSICAL_CELL.match(cell):
        return "fill"
    if pins is not None and is_sequential(pins):
        return "flop"
    if name in clock:
        return "clock"
    if cell.startswith("sg13g2_"):
        return "logic"
    raise InputError(f"instance {name}: no kind for cell {cell}")


# Load enables

def cone(d_net, q_net, instances, drivers, max_depth):
    internal = {}
    leaves = set()
    depth = {d_net: 0}
    queue = collections.deque([(d_net, 0)])
    while queue:
        net, level = queue.popleft()
        if level > depth[net] or net in internal or net in leaves:
            continue
        if net == q_net or net not in drivers:
            leaves.add(net)
            continue
        name, out_pin = drivers[net]
        cell, pins = instances[name]
        kind = base_name(cell)
        if kind == "tielo" or kind == "tiehi":
            internal[net] = (kind, None)
            continue
        if kind not in FUNCTIONS or level >= max_depth or len(internal) >= MAX_CELLS:
            leaves.add(net)
            continue
        inputs = {pin: net for pin, net in pins.items() if pin != out_pin}
        if None in inputs.values():
            leaves.add(net)
            continue
        internal[net] = (kind, inputs)
        step = 0 if kind in TRANSPARENT else 1
        for source in inputs.values():
            if level + step < depth.get(source, max_depth + 1):
                depth[source] = level + step
                if step:
                    queue.append((source, level + step))
                else:
                    queue.appendleft((source, level))
    return internal, leaves


def truth_tables(internal, leaves):
    ordered = sorted(leaves)
    size = 1 << len(ordered)
    full = (1 << size) - 1
    values = {}
    for index, leaf in enumerate(ordered):
        width = 1 << index
        pattern = ((1 << width) - 1) << width
        span = 2 * width
        while span < size:
            pattern |= pattern << span
            span *= 2
        values[leaf] = pattern & full

    def value(net):
        if net in values:
            return values[net]
        kind, inputs = internal[net]
        if kind == "tielo":
            result = 0
        elif kind == "tiehi":
            result = full
        else:
            result = FUNCTIONS[kind]({pin: value(source) for pin, source in inputs.items()}, full)
        values[net] = result
        return result

    for net in internal:
        value(net)
    return values, full


def net_activity(net, drivers, activity):
    if net in drivers:
        name, pin = drivers[net]
        return activity.get(f"{name}.{pin}")
    return activity.get(net)


def load_rate(flop, instances, drivers, activity):
    found = []
    for depth in DEPTHS:
        found.append(hold_search(flop, instances, drivers, activity, depth))
        if found[-1][1] in ("enable", "two selects", "no hold path") and found[-1][0] < 0.5:
            break
    return min(found, key=lambda result: (result[0], RESULT_ORDER.index(result[1])))


RESULT_ORDER = ["enable", "two selects", "hold path, no select", "no hold path", "cone too wide"]


def hold_search(flop, instances, drivers, activity, max_depth):
    pins = instances[flop][1]
    q_net, d_net = pins.get("Q"), pins.get("D")
    if q_net is None or d_net is None:
        return 1.0, "no hold path", None
    internal, leaves = cone(d_net, q_net, instances, drivers, max_depth)
    if q_net not in leaves:
        return 1.0, "no hold path", None
    if len(leaves) > MAX_LEAVES:
        return 1.0, "cone too wide", None
    values, full = truth_tables(internal, leaves)
    differs = values[d_net] ^ values[q_net]

    # Single select nets
    literals = []
    best = None
    for net, table in values.items():
        if net in (q_net, d_net):
            continue
        known = net_activity(net, drivers, activity)
        if known is None:
            raise InputError(f"the activity has no entry for the driver of net {net}, in the cone of {flop}")
        for level, condition in ((1, table), (0, full ^ table)):
            if not condition:
                continue
            hold = known[1] if level else 1 - known[1]
            if condition & differs == 0:
                if best is None or hold > best[0]:
                    best = (hold, net, level)
            elif hold >= 0.5:
                literals.append((hold, condition, net, level))
    if best and best[0] >= 0.5:
        return 1 - best[0], "enable", [best[1:]]

    # Two select nets, such as a row select beside a clear
    # Only the two duties are known, so the hold probability taken is the lower bound p1 + p2 - 1.
    pair = None
    literals.sort(key=lambda item: -item[0])
    for first in range(len(literals)):
        for second in range(first + 1, len(literals)):
            hold = literals[first][0] + literals[second][0] - 1
            if (pair and hold <= pair[0]) or hold <= (best[0] if best else 0):
                break
            if literals[first][1] & literals[second][1] & differs == 0:
                pair = (hold, literals[first][2:], literals[second][2:])
                break
    if pair:
        return 1 - pair[0], "two selects", list(pair[1:])
    if best:
        return 1 - best[0], "enable", [best[1:]]
    return 1.0, "hold path, no select", None


def classify(rate):
    for key, _, floor in CLASSES:
        if rate >= floor:
            return key
    return CLASSES[-1][0]


# Gating groups

PER_VT_UNITS = {
    "u_vt_pointer_interp": "VT rows, pointer interpreter",
    "u_vt_pointer_gen": "VT rows, pointer generator",
}
VTS = 28
CHANNEL = re.compile(r"^u_core\.gen_lane\[(\d+)\]\.u_desync_lane\.g_channel\[(\d+)\]\.")
BIST_ENGINE = re.compile(r"^(u_core\..*\.(?:u_mbist|u_bist_\w+))\.")
WRITE_GROUP_UNITS = {
    "u_config_regs": "configuration write groups",
    "u_elastic_store": "store write groups",
    "u_packet_decoder": "packet decoder write groups",
}
SAME_WRITE = {"a_byte": "a_addr", "a_lanes": "a_addr", "gain_ki": "gain_kp"}
BYTE_WRITES = {"ch_enable", "rd_data"}


def register_of(flop):
    match = re.match(r"^(.*?)((?:\[\d+\])*)$", flop.split("$")[0])
    return match.group(1), [int(index) for index in re.findall(r"\d+", match.group(2))]


def gating_groups(flops, rates, units):
    rows_of = collections.defaultdict(set)
    for flop in flops:
        register, indexes = register_of(flop)
        if units[flop] in PER_VT_UNITS and indexes:
            rows_of[register].add(indexes[0])
    per_vt = {register for register, rows in rows_of.items() if rows == set(range(VTS))}

    groups = collections.defaultdict(list)
    for flop in flops:
        rate = rates[flop][0]
        register, indexes = register_of(flop)
        unit = units[flop]
        channel = CHANNEL.match(flop)
        engine = BIST_ENGINE.match(flop)
        if register in per_vt:
            groups[(PER_VT_UNITS[unit], indexes[0])].append(flop)
        elif channel:
            groups[("channels, desynchronizer lanes", channel.groups())].append(flop)
        elif engine:
            groups[("memory BIST engines", engine.group(1))].append(flop)
        elif unit in WRITE_GROUP_UNITS and (unit == "u_config_regs" or rate < CLASSES[0][2]):
            leaf = register.rsplit(".", 1)
            name = ".".join(leaf[:-1] + [SAME_WRITE.get(leaf[-1], leaf[-1])])
            byte = indexes[0] // 8 if leaf[-1] in BYTE_WRITES and indexes else None
            groups[(WRITE_GROUP_UNITS[unit], (name, byte))].append(flop)
    return groups


# Tables

def simple_table(headings, rows):
    table = [headings] + [row for row in rows if row != "-"]
    widths = [max(len(str(row[column])) for row in table) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [f"{str(row[0]):<{widths[0]}}"] + [f"{str(cell):>{width}}" for cell, width in zip(row[1:], widths[1:])]
        return "  ".join(cells).rstrip()

    out = [rule, line(headings), rule]
    out += [rule if row == "-" else line(row) for row in rows]
    out.append(rule)
    return "\n".join(out) + "\n"


def heading(title, mark="-"):
    return f"{title}\n{mark * len(title)}\n"


def mw(value):
    return f"{value * 1e3:.3f}"


def uw(value):
    return f"{value * 1e6:.2f}"


def main():
    parser = argparse.ArgumentParser(description="Power of the routed layout by kind, by unit and by how often each flop loads.")
    parser.add_argument("--instances", required=True, help="per-instance power table, tab separated")
    parser.add_argument("--activity", required=True, help="activity file of the workload")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    arguments = parser.parse_args()

    power = read_power(arguments.instances)
    instances, drivers, loads = read_netlist(arguments.netlist)
    activity = read_activity(arguments.activity)
    check_inputs(power, instances)

    port = activity.get("clk")
    if port is None or port[0] <= 0:
        raise InputError("the activity gives no density for the core clock port clk")
    frequency = port[0] / 2

    clock = trace_clock(instances, drivers, loads)
    units, how = assign_units(instances, loads, power)
    kinds = {name: kind_of(name, row[0], instances[name][1] if name in instances else None, clock) for name, row in power.items()}
    last = [TOP_BUFFERS, PAD_RING, FILL_ROW]
    order = UNIT_ORDER + sorted(set(units.values()) - set(UNIT_ORDER) - set(last)) + last

    flops = [name for name in instances if kinds[name] == "flop"]
    for flop in flops:
        for pin in ("CLK", "Q"):
            if f"{flop}.{pin}" not in activity:
                raise InputError(f"the activity has no entry for {flop}.{pin}")
    progress(f"finding the load enable of {len(flops)} flops")
    rates = {}
    for count, flop in enumerate(flops, start=1):
        rates[flop] = load_rate(flop, instances, drivers, activity)
        if count % 2000 == 0:
            progress(f"  {count} flops done")

    total = sum(row[4] for row in power.values())
    out = [heading("Power breakdown", "=")]
    out.append(
        f"{len(power)} power rows, {len(instances)} of them in the netlist, and {len(activity)} activity entries. "
        f"The core clock runs at {frequency / 1e6:.1f} MHz by the density of clk. "
        f"The power table sums to {total * 1e3:.3f} mW.\n"
    )

    progress("writing the tables")
    out += report_kinds(power, kinds, total)
    out += report_clock(power, clock, instances, loads, units, kinds, flops, order, activity)
    out += report_units(power, units, kinds, how, order)
    out += report_flops(flops, rates, power, units, order, activity)
    out += report_groups(flops, rates, power, units, activity)
    print("\n".join(out))
    progress("done")


def report_kinds(power, kinds, total):
    sums = {key: [0, 0.0, 0.0, 0.0, 0.0] for key, _ in KINDS}
    for name, row in power.items():
        entry = sums[kinds[name]]
        entry[0] += 1
        for index in range(4):
            entry[index + 1] += row[index + 1]
    rows = []
    for key, label in KINDS:
        count, internal, switching, leakage, kind_total = sums[key]
        rows.append([label, count, mw(internal), mw(switching), mw(leakage), mw(kind_total), f"{100 * kind_total / total:.1f}"])
    columns = [sum(entry[index] for entry in sums.values()) for index in range(5)]
    rows += ["-", ["all kinds", columns[0]] + [mw(value) for value in columns[1:]] + [f"{100 * columns[4] / total:.1f}"]]
    if abs(columns[4] - total) > 1e-9 * total:
        raise InputError(f"the kinds sum to {columns[4]} W against the table's {total} W")
    return [
        heading("By kind"),
        simple_table(["kind", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "%"], rows),
        f"The kinds sum to {columns[4] * 1e3:.4f} mW against {total * 1e3:.4f} mW in the table. "
        "The clock network is every cell on a path from a clock pad to a register or macro clock pin: tree buffers, "
        "the stagger multiplexers, the shift gate and its delay lines, and the bus clock multiplexers. The table books "
        "the switching power of the clock nets on these drivers. The clock pads count as pads, and the power of the "
        "clock pins inside flops and macros counts with them.\n",
    ]


def report_clock(power, clock, instances, loads, units, kinds, flops, order, activity):
    leaves = set()
    for name in clock:
        cell, pins = instances[name]
        sinks = [sink for pin, net in pins.items() if is_output(cell, pin) for sink, _ in loads.get(net, [])]
        if sinks and all(sink not in clock and kinds[sink] in ("flop", "context", "store") for sink in sinks):
            leaves.add(name)

    stages = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name in clock:
        if name in leaves:
            stage = "leaf drivers of register and macro clock pins"
        elif units[name] == "test control and clock stagger":
            stage = "stagger, shift gate, delay lines, bus clock multiplexers"
        else:
            stage = "tree and trunks above the leaves"
        entry = stages[stage]
        entry[0] += 1
        entry[1] += power[name][1]
        entry[2] += power[name][2] + power[name][3]
    ranked = sorted(stages.items(), key=lambda item: -item[1][1] - item[1][2])
    rows = [[stage, entry[0], mw(entry[1]), mw(entry[2]), mw(entry[1] + entry[2])] for stage, entry in ranked]

    per_unit = []
    for unit in order:
        unit_flops = [name for name in flops if units[name] == unit]
        if not unit_flops:
            continue
        leaf = sum(power[name][4] for name in leaves if units[name] == unit)
        other = sum(power[name][4] for name in clock if units[name] == unit and name not in leaves)
        idle = [power[name][1] for name in unit_flops if activity[f"{name}.Q"][0] == 0 and activity.get(f"{name}.D", (1, 0))[0] == 0]
        idle_power = uw(sum(idle) / len(idle)) if idle else "no idle flop"
        per_unit.append([unit, len(unit_flops), mw(leaf), mw(other), uw(leaf / len(unit_flops)), len(idle), idle_power])
    shared = sum(power[name][4] for name in leaves if units[name] == TOP_BUFFERS)
    all_leaves = sum(power[name][4] for name in leaves)
    return [
        heading("Clock network"),
        simple_table(["stage", "cells", "internal mW", "switching and leakage mW", "total mW"], rows),
        "A leaf drives only register and macro clock pins.\n",
        simple_table(["unit", "flops", "leaf clock mW", "other clock mW", "leaf uW a flop", "idle flops",
                      "idle flop internal uW"], per_unit),
        f"The clock cells of a unit are those whose loads all lie in it. Leaves shared by units draw {mw(shared)} mW "
        f"of the {mw(all_leaves)} mW of all leaves and count as top-level buffers. An idle flop has no toggle on D or Q "
        "in the workload, so its internal power is what its clock pin draws.\n",
    ]


def report_units(power, units, kinds, how, order):
    table = {unit: collections.Counter() for unit in order}
    cells = collections.Counter()
    for name, row in power.items():
        table[units[name]][kinds[name]] += row[4]
        cells[units[name]] += 1
    rows = [[unit, cells[unit]] + [mw(table[unit][key]) for key, _ in KINDS] + [mw(sum(table[unit].values()))] for unit in order]
    unit_sum = sum(sum(entry.values()) for entry in table.values())
    if abs(unit_sum - sum(row[4] for row in power.values())) > 1e-9 * unit_sum:
        raise InputError(f"the units sum to {unit_sum} W, not to the table's total")
    rows += ["-", ["all units", sum(cells.values())] + [mw(sum(table[unit][key] for unit in order)) for key, _ in KINDS]
             + [mw(unit_sum)]]
    short = ["macros", "banks", "flops", "clock", "logic", "pads", "fill"]
    methods = collections.Counter(how.values())
    return [
        heading("By unit and kind"),
        simple_table(["unit", "cells"] + [f"{label} mW" for label in short] + ["total mW"], rows),
        "A cell whose name carries the hierarchy belongs to that unit. A cell that synthesis or the layout added "
        "belongs to the unit of its loads, followed through other added cells to named registers, macros and gates, "
        "when they all lie in one unit. Added cells whose loads lie in several units, or only at the pads, are "
        "top-level buffers. Pad cells, bond pads, corners and pad fillers make the pad ring.\n",
        simple_table(["assigned by", "cells"], [[method, count] for method, count in methods.most_common()]),
    ]


def report_flops(flops, rates, power, units, order, activity):
    sums = {unit: {key: [0, 0.0, 0.0] for key, _, _ in CLASSES} for unit in order}
    methods = collections.Counter()
    too_fast = []
    for flop in flops:
        rate, method, _ = rates[flop]
        methods[method] += 1
        toggles = activity[f"{flop}.Q"][0] / activity[f"{flop}.CLK"][0] if activity[f"{flop}.CLK"][0] else 0
        if toggles > rate * 1.05 + 1e-5:
            too_fast.append(flop)
        entry = sums[units[flop]][classify(rate)]
        entry[0] += 1
        entry[1] += power[flop][4]
        entry[2] += rate
    present = [unit for unit in order if any(entry[0] for entry in sums[unit].values())]

    rows = []
    for unit in present:
        row = [unit]
        for key, _, _ in CLASSES:
            row += [sums[unit][key][0], mw(sums[unit][key][1])]
        rows.append(row)
    row = ["all units"]
    for key, _, _ in CLASSES:
        row += [sum(sums[unit][key][0] for unit in present), mw(sum(sums[unit][key][1] for unit in present))]
    rows += ["-", row]
    headings = ["unit"]
    for _, label, _ in CLASSES:
        headings += [label, "mW"]

    mean_rows = []
    for unit in present:
        mean_rows.append([unit] + [f"{sums[unit][key][2] / sums[unit][key][0]:.2e}" if sums[unit][key][0] else "" for key, _, _ in CLASSES])
    bounds = ", ".join(f"{label} from {floor:g}" for _, label, floor in CLASSES[:-1])
    return [
        heading("Flops by how often they load"),
        "The load rate of a flop is the share of its clock cycles in which D may differ from Q. The script takes the "
        "cone of D up to three gate levels, where buffers and inverters count for nothing, and then two and four levels "
        "when that finds no select. A select is a net that, at one level, makes D equal Q whatever the cone's other "
        "inputs do. The load rate is one minus the duty of the select at that level, which is the share of cycles in "
        "which the flop must load. The toggle density of Q is not used, because a flop that loads an unchanged value "
        "does not toggle, so Q gives only a lower bound. When no single net holds the flop, a pair of nets is tried, "
        "and the hold probability taken is the least the two duties allow, p1 + p2 - 1. A flop with no path from Q "
        f"back to D loads every cycle. Classes by load rate: {bounds}, rarely below that.\n",
        simple_table(headings, rows),
        simple_table(["unit"] + [f"mean rate, {label}" for _, label, _ in CLASSES], mean_rows),
        simple_table(["how the load rate was found", "flops"], [[method, count] for method, count in methods.most_common()]),
        f"{len(too_fast)} flops toggle on Q more often than their load rate allows, which would mark a wrong select.\n",
    ]


def report_groups(flops, rates, power, units, activity):
    groups = gating_groups(flops, rates, units)
    if "bist_en" not in activity:
        raise InputError("the activity gives no duty for the port bist_en")
    bist_duty = activity["bist_en"][1]
    types = collections.defaultdict(list)
    for (kind, key), members in groups.items():
        types[kind].append((key, members))
    rows = []
    closed_rows = []
    details = []
    for kind in ["VT rows, pointer interpreter", "VT rows, pointer generator", "channels, desynchronizer lanes",
                 "configuration write groups", "store write groups", "packet decoder write groups", "memory BIST engines"]:
        if kind not in types:
            continue
        entries = sorted(types[kind], key=lambda entry: str(entry[0]))
        sizes = [len(members) for _, members in entries]
        medians = []
        highests = []
        unfound = 0
        for _, members in entries:
            if kind == "memory BIST engines":
                medians.append(bist_duty)
                highests.append(bist_duty)
                continue
            found = sorted(rates[flop][0] for flop in members if rates[flop][1] in ("enable", "two selects"))
            unfound += len(members) - len(found)
            medians.append(found[len(found) // 2] if found else 1.0)
            highests.append(found[-1] if found else 1.0)
        flop_power = sum(power[flop][4] for _, members in entries for flop in members)
        rows.append([kind, len(entries), sum(sizes), f"{min(sizes)} to {max(sizes)}", mw(flop_power),
                     f"{sum(medians) / len(medians):.2e}", f"{sum(highests) / len(highests):.2e}", unfound])
        by_median = sum(size * (1 - rate) for size, rate in zip(sizes, medians))
        by_highest = sum(size * (1 - rate) for size, rate in zip(sizes, highests))
        if kind == "memory BIST engines":
            by_flop = by_median
        else:
            by_flop = sum(1 - rates[flop][0] for _, members in entries for flop in members)
        closed_rows.append([kind, f"{by_highest:.1f}", f"{by_median:.1f}", f"{by_flop:.1f}"])
        if kind in WRITE_GROUP_UNITS.values() or kind == "memory BIST engines":
            for (key, members), median in zip(entries, medians):
                label = key if isinstance(key, str) else key[0] + (f" byte {key[1]}" if key[1] is not None else "")
                details.append([kind, label.removeprefix("u_core."), len(members), f"{median:.2e}"])
    return [
        heading("Gating groups"),
        "Each group would take one clock gate. A VT row is every per-VT register of the unit at one VT index, and a "
        "channel is the state of one destuffer channel. A write group is a register written at one address or under one "
        "select in the RTL, leaving out registers that load every cycle. The open rate of a group is the median load "
        "rate of its flops whose select was found, which is the rate of the select most of them share, and the highest "
        "such rate is given beside it. Flops without a found select are counted apart. Most BIST engine flops have no "
        "select today, and a gate for an engine would open with the BIST mode, so their open rate is the duty of "
        "the port bist_en.\n",
        simple_table(["group", "groups", "flops", "flops a group", "flop mW", "mean open rate", "mean highest rate",
                      "no select found"], rows),
        "Closed flops are those whose clock would stop in an average cycle. They are summed over the groups as flops "
        "times one minus the open rate, by the highest and by the median rate. The last column sums one minus each "
        "flop's own rate, which is what a gate per flop would reach.\n",
        simple_table(["group", "closed flops, highest rate", "closed flops, median rate", "closed flops, own rates"], closed_rows),
        simple_table(["group", "register", "flops", "open rate"], details),
    ]


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"power_breakdown: error: {error}", file=sys.stderr)
        sys.exit(2)
