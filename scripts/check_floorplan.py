#!/usr/bin/env python3
"""Floorplan and scan check."""

import argparse
import contextlib
import fnmatch
import io
import os
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

RULES = [
    "die", "utilization", "keepout", "pads", "macros", "layers",
    "scan_chains", "scan_cover", "scan_nets", "scan_enable", "scan_offsets", "spares",
]

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYERS = SIGNAL_LAYERS + ["TopMetal1", "TopMetal2"]

MACRO_COUNT = 10
LANE_QUADRANT = {0: ("west", "north"), 1: ("east", "north"), 2: ("east", "south"), 3: ("west", "south")}


def pair(channel):
    return [f"ds1_data_{channel}", f"ds1_clk_{channel}"]


def pairs(first, last):
    return [name for channel in range(first, last + 1) for name in pair(channel)]


# Signal pads of each side in the order the side is read, and its supply pads
PAD_ORDER = {
    "west": (
        pair(0)
        + ["clk", "rst_n", "test_mode", "scan_en", "bist_en", "rx_clk"]
        + [f"rx_data_{bit}" for bit in range(7, -1, -1)]
        + ["rx_spe", "rx_c1j1v1"]
        + pair(27)
    ),
    "north": pairs(1, 10),
    "east": (
        pairs(11, 13)
        + ["tx_clk"]
        + [f"tx_data_{bit}" for bit in range(7, -1, -1)]
        + ["tx_spe", "tx_c1j1v1"]
        + pairs(14, 16)
    ),
    "south": pairs(17, 26),
}
SUPPLY_COUNT = {
    "west": {"vdd": 2, "vss": 2},
    "north": {"vdd": 1, "vss": 1, "iovdd": 1, "iovss": 1},
    "east": {"vdd": 1, "vss": 1},
    "south": {"vdd": 1, "vss": 1, "iovdd": 1, "iovss": 1},
}
SIDE_END_SUPPLIES = {"north": ["iovdd", "iovss"], "south": ["iovdd", "iovss"]}


class Failure(Exception):
    pass


# Settings

def read_settings(path):
    """Read the array settings of a Tcl file."""
    text = Path(path).read_text()
    settings = {}
    position = 0
    pattern = re.compile(r"^set\s+(\w+)\((\w+)\)\s+", re.M)
    while True:
        match = pattern.search(text, position)
        if not match:
            break
        start = match.end()
        if text[start] == "{":
            depth = 0
            end = start
            while True:
                if text[end] == "{":
                    depth += 1
                elif text[end] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            value = text[start + 1:end]
            position = end + 1
        else:
            end = text.index("\n", start)
            value = text[start:end].strip()
            position = end
        settings[(match.group(1), match.group(2))] = value
    return settings


def tcl_list(value):
    return value.split()


# LEF

def kit_lefs():
    ref = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2" / "lef"
    files = [platform / "sg13g2_stdcell.lef", platform / "sg13g2_io.lef", platform / "bondpad_70x70.lef"]
    files += sorted((ref / "sg13g2_sram/lef").glob("RM_IHPSG13_2P_*.lef"))
    return files


def read_lefs(files):
    """Give each macro its class, size, pin directions and the mean height of its signal pins."""
    masters = {}
    for path in files:
        current = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                current = {"class": "", "size": (0.0, 0.0), "pins": {}, "pin_y": []}
                masters[words[1]] = current
            elif current is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                current["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                current["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "INPUT", "use": "SIGNAL"}
                current["pins"][words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "RECT" and pin["use"] == "SIGNAL":
                current["pin_y"].append((float(words[2]) + float(words[4])) / 2)
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in current["pins"]:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] in masters:
                current = None
    return masters


# DEF

class Layout:
    def __init__(self):
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.special_wires = []
        self.net_pins = defaultdict(list)
        self.net_wires = defaultdict(list)
        self.pin_net = {}
        self.has_nets = False
        self.tracks = defaultdict(set)


def read_def(path):
    layout = Layout()
    section = None
    statement = []
    for raw in Path(path).read_text().splitlines():
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if section is None:
            if words[0] == "UNITS":
                layout.units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                layout.die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] == "ROW":
                x, y = int(words[3]), int(words[4])
                count_x, count_y = int(words[7]), int(words[9])
                step_x = int(words[11])
                layout.rows.append((words[2], x, y, count_x * step_x, count_y))
            elif words[0] == "TRACKS":
                layout.tracks[words[-2]].add(words[1])
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                section = words[0]
                if section == "NETS":
                    layout.has_nets = True
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            statement = []
            continue
        statement.extend(words)
        if statement[-1] != ";":
            continue
        parse_statement(layout, section, statement)
        statement = []
    return layout


def parse_statement(layout, section, words):
    if words[0] != "-":
        return
    name = words[1]
    if section == "COMPONENTS":
        component = {"master": words[2], "status": None, "at": None, "orient": None, "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                component["status"] = word
                component["at"] = (int(words[index + 2]), int(words[index + 3]))
                component["orient"] = words[index + 5]
            elif word == "HALO":
                component["halo"] = [int(value) for value in words[index + 1:index + 5]]
        layout.components[name] = component
    elif section == "PINS":
        pin = {"net": None, "layers": [], "at": None}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].append(words[index + 1])
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["at"] = (int(words[index + 2]), int(words[index + 3]))
        layout.pins[name] = pin
    elif section == "BLOCKAGES":
        kind = words[1] if words[1] == "PLACEMENT" else words[2]
        numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
        layout.blockages.append((kind, tuple(numbers[-4:])))
    elif section in ("SPECIALNETS", "NETS"):
        parse_net(layout, section, name, words)


def parse_net(layout, section, name, words):
    index = 2
    while index < len(words) and words[index] == "(":
        instance, pin = words[index + 1], words[index + 2]
        if section == "NETS":
            layout.net_pins[name].append((instance, pin))
            layout.pin_net[(instance, pin)] = name
        index += 4
    layer = None
    width = 0
    points = []
    patch = 0
    for position, word in enumerate(words):
        if patch:
            patch -= 1
            continue
        if word in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(words):
            if points and layer:
                store_wire(layout, section, name, layer, width, points)
            layer = words[position + 1] if words[position + 1] != "(" else None
            following = words[position + 2] if position + 2 < len(words) else ""
            width = int(following) if section == "SPECIALNETS" and following.isdigit() else 0
            points = []
        elif word == "RECT" and layer and points and words[position + 1:position + 2] == ["("]:
            # Take the router's patch as a box of its own, since its corners are
            # offsets from the point before it
            x, y = points[-1]
            dx0, dy0, dx1, dy1 = (int(value) for value in words[position + 2:position + 6])
            store_box(layout, section, name, layer, (x + dx0, y + dy0, x + dx1, y + dy1))
            patch = 6
        elif word == "(" and layer and position + 2 < len(words):
            x, y = words[position + 1], words[position + 2]
            if re.fullmatch(r"-?\d+|\*", x) and re.fullmatch(r"-?\d+|\*", y):
                last_x, last_y = points[-1] if points else (0, 0)
                points.append((last_x if x == "*" else int(x), last_y if y == "*" else int(y)))
    if points and layer:
        store_wire(layout, section, name, layer, width, points)


def store_wire(layout, section, name, layer, width, points):
    half = width // 2
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    store_box(layout, section, name, layer, (min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half))


def store_box(layout, section, name, layer, box):
    if section == "SPECIALNETS":
        layout.special_wires.append((name, layer, box))
    else:
        layout.net_wires[name].append((layer, box))


# Geometry

def component_box(component, master):
    width, height = master["size"]
    x, y = component["at"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * 1000), y + round(height * 1000))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def core_box(layout):
    if not layout.rows:
        raise Failure("the layout has no rows")
    x0 = min(r[1] for r in layout.rows)
    y0 = min(r[2] for r in layout.rows)
    x1 = max(r[1] + r[3] for r in layout.rows)
    height = 3780
    y1 = max(r[2] for r in layout.rows) + height
    return (x0, y0, x1, y1)


def keepout_box(layout, settings):
    x0, y0, _, _ = core_box(layout)
    kx0, ky0, kx1, ky1 = (round(float(v) * layout.units) for v in tcl_list(settings[("floorplan", "keepout")]))
    return (x0 + kx0, y0 + ky0, x0 + kx1, y0 + ky1)


def microns(value, layout):
    return value / layout.units


# Rules

def check_die(layout, settings, masters, chains):
    if layout.die is None:
        raise Failure("no die area")
    x0, y0, x1, y1 = layout.die
    if x1 - x0 != y1 - y0:
        raise Failure(f"die of {microns(x1 - x0, layout)} x {microns(y1 - y0, layout)} um is not square")
    outside = []
    for name, component in layout.components.items():
        if component["at"] and component["master"] in masters:
            bx0, by0, bx1, by1 = component_box(component, masters[component["master"]])
            if bx0 < x0 or by0 < y0 or bx1 > x1 or by1 > y1:
                outside.append(name)
    if outside:
        raise Failure(f"{len(outside)} instances leave the die, such as {outside[0]}")
    return f"die {microns(x1 - x0, layout):.0f} um square, core {describe_core(layout)}"


def describe_core(layout):
    x0, y0, x1, y1 = core_box(layout)
    return f"{microns(x1 - x0, layout):.1f} x {microns(y1 - y0, layout):.1f} um"


def check_utilization(layout, settings, masters, chains):
    target = float(settings[("floorplan", "utilization")])
    tolerance = float(settings[("floorplan", "utilization_tolerance")])
    x0, y0, x1, y1 = core_box(layout)
    core_area = microns(x1 - x0, layout) * microns(y1 - y0, layout)
    used = 0.0
    for name, component in layout.components.items():
        master = masters.get(component["master"])
        if master is None:
            raise Failure(f"no LEF view of {component['master']}")
        if master["class"].startswith("CORE") or master["class"].startswith("BLOCK"):
            width, height = master["size"]
            used += width * height
    utilization = used / core_area
    if abs(utilization - target) > tolerance:
        raise Failure(f"utilization {100 * utilization:.1f}% is not within {100 * tolerance:.0f} points of {100 * target:.0f}%")
    return f"utilization {100 * utilization:.1f}% (target {100 * target:.0f}% +- {100 * tolerance:.0f} points)"


def check_keepout(layout, settings, masters, chains):
    keep = keepout_box(layout, settings)
    intruders = []
    for name, component in layout.components.items():
        if component["at"] and component["master"] in masters:
            if overlaps(component_box(component, masters[component["master"]]), keep):
                intruders.append(f"cell {name}")
    for row in layout.rows:
        box = (row[1], row[2], row[1] + row[3], row[2] + 3780)
        if overlaps(box, keep):
            intruders.append(f"row at ({microns(row[1], layout)}, {microns(row[2], layout)})")
    for net, layer, box in layout.special_wires:
        if overlaps(box, keep):
            intruders.append(f"{net} wire on {layer}")
    for net, wires in layout.net_wires.items():
        for layer, box in wires:
            if overlaps(box, keep):
                intruders.append(f"{net} wire on {layer}")
    if intruders:
        raise Failure(f"{len(intruders)} objects in the keep-out, such as {intruders[0]}")
    placement = any(kind == "PLACEMENT" and box == keep for kind, box in layout.blockages)
    routing = {kind for kind, box in layout.blockages if box == keep and kind != "PLACEMENT"}
    missing = [layer for layer in SUPPLY_LAYERS if layer not in routing]
    if not placement or missing:
        raise Failure("the keep-out is not blocked for placement and every metal")
    return f"keep-out {microns(keep[2] - keep[0], layout):.0f} x {microns(keep[3] - keep[1], layout):.0f} um empty and blocked"


def pad_side(box, die):
    x0, y0, x1, y1 = box
    distances = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
    return min(distances, key=distances.get)


def check_pads(layout, settings, masters, chains):
    pads = {}
    for name, component in layout.components.items():
        if name.startswith("u_pad_") and component["at"]:
            pads[name[len("u_pad_"):]] = component_box(component, masters[component["master"]])
    sides = defaultdict(list)
    for name, box in pads.items():
        sides[pad_side(box, layout.die)].append((name, box))
    min_gap = round(float(settings[("floorplan", "pad_min_gap")]) * layout.units)
    for side, expected in PAD_ORDER.items():
        found = sides.get(side, [])
        if side in ("west", "east"):
            found.sort(key=lambda item: -item[1][1])
        elif side == "north":
            found.sort(key=lambda item: item[1][0])
        else:
            found.sort(key=lambda item: -item[1][0])
        names = [name for name, _ in found]
        signals = [name for name in names if not re.fullmatch(r"(io)?v(dd|ss)_\w+", name)]
        if signals != expected:
            wrong = next((i for i, (a, b) in enumerate(zip(signals, expected)) if a != b), min(len(signals), len(expected)))
            raise Failure(f"{side} side signal pads differ from the order at position {wrong}: "
                          f"{signals[wrong:wrong + 2]} where {expected[wrong:wrong + 2]} belongs")
        supplies = defaultdict(int)
        for name in names:
            match = re.fullmatch(r"((io)?v(dd|ss))_\w+", name)
            if match:
                supplies[match.group(1)] += 1
        if dict(supplies) != SUPPLY_COUNT[side]:
            raise Failure(f"{side} side holds supply pads {dict(supplies)}, not {SUPPLY_COUNT[side]}")
        for supply in SIDE_END_SUPPLIES.get(side, []):
            if not any(name.startswith(supply + "_") for name in names[-2:]):
                raise Failure(f"{side} side does not end with its {supply} pad")
        for channel in range(28):
            data, clock = pair(channel)
            if data in names and names.index(clock) != names.index(data) + 1:
                raise Failure(f"DS1 pair {channel} is not adjacent on the {side} side")
        for (name_a, box_a), (name_b, box_b) in zip(found, found[1:]):
            gap = max(box_a[0] - box_b[2], box_b[0] - box_a[2], box_a[1] - box_b[3], box_b[1] - box_a[3])
            if gap < min_gap:
                raise Failure(f"pads {name_a} and {name_b} are {microns(gap, layout)} um apart, less than the filler gap")
    return f"{len(pads)} pads in order on four sides"


def pins_face(component, master):
    """Tell whether the signal pins of a macro face up or down as placed."""
    mean = sum(master["pin_y"]) / len(master["pin_y"])
    bottom = mean < master["size"][1] / 2
    if component["orient"] in ("FS", "S"):
        bottom = not bottom
    return "down" if bottom else "up"


def check_macros(layout, settings, masters, chains):
    core = core_box(layout)
    keep = keepout_box(layout, settings)
    halo = round(float(settings[("macros", "halo")]) * layout.units)
    macros = {name: c for name, c in layout.components.items()
              if masters.get(c["master"], {}).get("class", "").startswith("BLOCK")}
    if len(macros) != MACRO_COUNT:
        raise Failure(f"{len(macros)} macros, not {MACRO_COUNT}")
    boxes = {}
    for name, component in macros.items():
        if component["status"] != "FIXED":
            raise Failure(f"macro {name} is not FIXED")
        if component["orient"] not in ("N", "FS", "S", "FN"):
            raise Failure(f"macro {name} is turned {component['orient']}, so its supply pins no longer run upright")
        if component["halo"] is None or min(component["halo"]) < halo:
            raise Failure(f"macro {name} has no halo of {microns(halo, layout):.0f} um")
        box = component_box(component, masters[component["master"]])
        if any(value % 5 for value in box):
            raise Failure(f"macro {name} is off the manufacturing grid")
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            raise Failure(f"macro {name} leaves the core")
        grown = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        if overlaps(grown, keep):
            raise Failure(f"macro {name} or its halo enters the keep-out")
        boxes[name] = box
    for name, box in boxes.items():
        grown = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        for other, other_box in boxes.items():
            if other != name and overlaps(grown, other_box):
                raise Failure(f"macros {name} and {other} are closer than the halo")

    # Pair the macros that must face each other
    groups = defaultdict(list)
    for name in macros:
        lane = re.search(r"lane\D*(\d+)", name)
        groups[f"lane {lane.group(1)}" if lane else "store"].append(name)
    center_x = (core[0] + core[2]) / 2
    center_y = (core[1] + core[3]) / 2
    for group, names in sorted(groups.items()):
        if len(names) != 2:
            raise Failure(f"{group} has {len(names)} macros, not two")
        lower, upper = sorted(names, key=lambda n: boxes[n][1])
        if pins_face(macros[lower], masters[macros[lower]["master"]]) != "up" or \
           pins_face(macros[upper], masters[macros[upper]["master"]]) != "down":
            raise Failure(f"the macros of {group} do not face each other across their channel")
        if not (boxes[lower][0] < boxes[upper][2] and boxes[upper][0] < boxes[lower][2]):
            raise Failure(f"the macros of {group} are not above one another")
        mid_x = (boxes[lower][0] + boxes[lower][2]) / 2
        mid_y = (boxes[lower][1] + boxes[upper][3]) / 2
        if group == "store":
            if abs(mid_x - center_x) > 0.1 * (core[2] - core[0]) or abs(mid_y - center_y) > 0.1 * (core[3] - core[1]):
                raise Failure("the store banks are not in the middle of the core")
        else:
            horizontal, vertical = LANE_QUADRANT[int(group.split()[1])]
            if (mid_x < center_x) != (horizontal == "west") or (mid_y < center_y) != (vertical == "south"):
                raise Failure(f"the macros of {group} are not in the {vertical}-{horizontal} quadrant")
    return "10 macros fixed, facing across their channels, in their quadrants"


def check_layers(layout, settings, masters, chains):
    top = settings[("floorplan", "max_layer")]
    if top != "Metal5":
        raise Failure(f"the signal layers end at {top}, not Metal5")
    for net, wires in layout.net_wires.items():
        for layer, _ in wires:
            if layer not in SIGNAL_LAYERS:
                raise Failure(f"signal net {net} has a wire on {layer}")
    for name, pin in layout.pins.items():
        net = pin["net"] or name
        if net in ("VDD", "VSS", "IOVDD", "IOVSS"):
            continue
        for layer in pin["layers"]:
            if layer not in SIGNAL_LAYERS:
                raise Failure(f"port {name} lies on {layer}")
    for net, layer, _ in layout.special_wires:
        if layer not in SUPPLY_LAYERS:
            raise Failure(f"supply wire of {net} on {layer}")
    missing = [layer for layer in SIGNAL_LAYERS if layout.tracks and layer not in layout.tracks]
    if missing:
        raise Failure(f"no routing tracks on {', '.join(missing)}")
    return "signals on Metal1 to Metal5, supplies up to TopMetal2"


def read_chains(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "chain":
            chains[int(fields[1])] = {"in": fields[2], "out": fields[3], "length": int(fields[4]), "flops": []}
        elif fields[0] == "flop":
            chains[int(fields[1])]["flops"].append((int(fields[3]), fields[4]))
    return chains


def need_chains(chains):
    if chains is None:
        raise Failure("no chain listing")
    return chains


def check_scan_chains(layout, settings, masters, chains):
    chains = need_chains(chains)
    count = int(settings[("scan", "chains")])
    balance = float(settings[("scan", "balance")])
    in_format = settings[("scan", "in_pad")]
    out_format = "/".join(tcl_list(settings[("scan", "out_pin")]))
    first_stage = re.compile(settings[("scan", "sync_first_stage")])
    if sorted(chains) != list(range(count)):
        raise Failure(f"chains {sorted(chains)}, not 0 to {count - 1}")
    lengths = [len(chains[k]["flops"]) for k in range(count)]
    if max(lengths) > min(lengths) * (1 + balance):
        raise Failure(f"chain lengths {min(lengths)} to {max(lengths)} are not within {100 * balance:.0f}%")
    groups_per_chain = count // 4
    seen = set()
    for k in range(count):
        chain = chains[k]
        if chain["length"] != len(chain["flops"]):
            raise Failure(f"chain {k} lists {len(chain['flops'])} flops, not {chain['length']}")
        if chain["in"] != (in_format % k) + "/p2c":
            raise Failure(f"chain {k} shifts in from {chain['in']}, not {(in_format % k)}/p2c")
        if chain["out"] != out_format % k:
            raise Failure(f"chain {k} shifts out into {chain['out']}, not {out_format % k}")
        for (group_a, name_a), (group_b, name_b) in zip(chain["flops"], chain["flops"][1:]):
            if group_b > group_a:
                raise Failure(f"chain {k} hops from group {group_a} ({name_a}) to the later group {group_b}")
        home = k // groups_per_chain
        if home not in {group for group, _ in chain["flops"]}:
            raise Failure(f"chain {k} holds no flop of its group {home}")
        last = chain["flops"][-1][1]
        if first_stage.search(last):
            raise Failure(f"chain {k} ends on the synchroniser stage {last}")
        for _, name in chain["flops"]:
            if name in seen:
                raise Failure(f"flop {name} stands in two places")
            seen.add(name)
    return f"{count} chains of {min(lengths)} to {max(lengths)} flops, groups only towards earlier ones"


def register_name(flop):
    """A chain flop's register as the sign-off configuration names it."""
    return flop.replace("\\", "").split("$")[0] + "*"


def name_matches(pattern, name):
    """Match a name against a pattern whose brackets stand for themselves."""
    return fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))


def check_scan_offsets(layout, settings, masters, chains):
    chains = need_chains(chains)
    path = Path(settings[("signoff", "config")])
    if not path.exists():
        raise Failure(f"no sign-off configuration {path}")
    tables = [table.get("name", []) for table in tomllib.loads(path.read_text()).get("timing", {}).get("offset", [])]
    ends = set()
    for chain in chains.values():
        ends.add(register_name(chain["flops"][0][1]))
        ends.add(register_name(chain["flops"][-1][1]))
    flops = {register_name(name) for chain in chains.values() for _, name in chain["flops"]}

    # Every chain end needs an offset, and the table of chain ends may name no other
    # That table names single registers alone, some of them flops of the chains.
    uncovered = sorted(end for end in ends if not any(name_matches(p, end[:-1]) for t in tables for p in t))
    single = [t for t in tables if set(t) & flops and all(p.count("*") == 1 and p.endswith("*") for p in t)]
    stale = sorted(p for t in single for p in t if p not in ends)
    if uncovered or stale:
        raise Failure(f"{path.name} gives no offset to {len(uncovered)} chain ends ({', '.join(uncovered[:3])}) "
                      f"and names {len(stale)} flops that are no chain end ({', '.join(stale[:3])}); "
                      f"the chain ends are {sorted(ends)}; make chain-end-offsets writes them into the table")
    return f"every one of the {len(ends)} chain heads and tails has an offset, and no other flop of a chain"


def check_scan_cover(layout, settings, masters, chains):
    chains = need_chains(chains)
    scan = {name for name, c in layout.components.items() if c["master"].startswith("sg13g2_sdf")}
    # The spare flops stay off the chains; the spare rule holds them tied
    spare = re.compile(rf"^{re.escape(settings[('spares', 'prefix')])}_\d+_")
    plain = [name for name, c in layout.components.items()
             if re.match(r"sg13g2_df", c["master"]) and not spare.match(name)]
    if plain:
        raise Failure(f"{len(plain)} flops have no scan, such as {plain[0]}")
    listed = {name for chain in chains.values() for _, name in chain["flops"]}
    if scan != listed:
        missing = sorted(scan - listed)
        extra = sorted(listed - scan)
        raise Failure(f"{len(missing)} scan flops are in no chain, {len(extra)} listed flops are not in the layout")
    return f"all {len(scan)} scan flops are on the chains"


def driver_of(layout, masters, net):
    for instance, pin in layout.net_pins.get(net, []):
        if instance == "PIN":
            return ("PIN", pin)
        component = layout.components.get(instance)
        if component is None:
            continue
        master = masters.get(component["master"])
        if master and master["pins"].get(pin, {}).get("direction") == "OUTPUT":
            return (instance, pin)
    return None


def source_of(layout, masters, instance, pin):
    """Follow a pin's net back through buffers and inverter pairs to the first other driver."""
    inverted = False
    for _ in range(64):
        net = layout.pin_net.get((instance, pin))
        if net is None:
            return None
        driver = driver_of(layout, masters, net)
        if driver is None or driver[0] == "PIN":
            return driver
        master = layout.components[driver[0]]["master"]
        if re.match(r"sg13g2_inv_", master):
            inverted = not inverted
        elif not re.match(r"sg13g2_buf_", master):
            return driver + ("inverted",) if inverted else driver
        instance, pin = driver[0], "A"
    return None


def check_scan_nets(layout, settings, masters, chains):
    chains = need_chains(chains)
    if not layout.has_nets:
        raise Failure("the layout has no nets")
    for k, chain in sorted(chains.items()):
        scan_in_instance, scan_in_pin = chain["in"].split("/")
        expected = (scan_in_instance, scan_in_pin)
        for _, name in chain["flops"]:
            found = source_of(layout, masters, name, "SCD")
            if found != expected:
                raise Failure(f"chain {k}: {name}/SCD is driven by {found}, not {expected}")
            expected = (name, "Q")
        out_instance, out_pin = chain["out"].rsplit("/", 1)
        found = source_of(layout, masters, out_instance, out_pin)
        if found != expected:
            raise Failure(f"chain {k}: {chain['out']} is driven by {found}, not {expected}")
    return "every hop of every chain is wired as listed"


def check_scan_enable(layout, settings, masters, chains):
    if not layout.has_nets:
        raise Failure("the layout has no nets")
    pad = "u_pad_" + settings[("scan", "enable_port")]
    root = (pad, "p2c")
    flops = [name for name, c in layout.components.items() if c["master"].startswith("sg13g2_sdf")]
    if not flops:
        raise Failure("no scan flops")
    for name in flops:
        if source_of(layout, masters, name, "SCE") != root:
            raise Failure(f"{name}/SCE is not reached from {pad} through buffers and inverter pairs")
    direct = sum(1 for instance, pin in layout.net_pins[layout.pin_net[root]] if pin == "SCE")
    if direct > int(settings[("scan", "enable_fanout")]):
        raise Failure(f"the scan enable pad drives {direct} flops without a buffer tree")
    return f"{len(flops)} scan enables fed from {pad} through a buffer tree"


def check_spares(layout, settings, masters, chains):
    import spare_islands

    placed_path = settings.get(("spares", "placed"))
    placed = spare_islands.read_placed(placed_path) if placed_path else None
    _, figures, problems = spare_islands.inspect(layout, masters, settings, placed)
    if problems:
        raise Failure(problems[0])
    channels = ", ".join(f"{group} {count}" for group, count in figures["channel_islands"].items())
    return (f"{figures['islands']} islands of {figures['spares']} spares and {figures['ties']} ties, fixed and tied"
            + (", where the spare stage put them" if placed is not None else "")
            + f"; every register within {figures['farthest_um']:.0f} um of one "
            f"({figures['farthest_centre_um']:.0f} um of its centre); channel islands {channels}")


CHECKS = {
    "die": check_die,
    "utilization": check_utilization,
    "keepout": check_keepout,
    "pads": check_pads,
    "macros": check_macros,
    "layers": check_layers,
    "scan_chains": check_scan_chains,
    "scan_cover": check_scan_cover,
    "scan_nets": check_scan_nets,
    "scan_enable": check_scan_enable,
    "scan_offsets": check_scan_offsets,
    "spares": check_spares,
}


def run(def_path, chains_path, settings_path, rules, masters, config_path, spares_path=None):
    settings = read_settings(settings_path)
    settings[("signoff", "config")] = config_path
    if spares_path and Path(spares_path).exists():
        settings[("spares", "placed")] = spares_path
    layout = read_def(def_path)
    chains = read_chains(chains_path) if chains_path and Path(chains_path).exists() else None
    failed = []
    for rule in rules:
        try:
            message = CHECKS[rule](layout, settings, masters, chains)
            print(f"PASS {rule}: {message}")
        except Failure as failure:
            print(f"FAIL {rule}: {failure}")
            failed.append(rule)
    return failed


# Run the bad inputs, each of which must fail its rule
def run_cases(folder, settings_path, masters, config_path):
    wrong = 0
    cases = sorted(path for path in Path(folder).iterdir() if path.is_dir())
    for case in cases:
        rule = (case / "rule").read_text().strip()
        print(f"case {case.name}, rule {rule}")
        config = case / "signoff.toml" if (case / "signoff.toml").exists() else config_path
        output = io.StringIO()
        with contextlib.redirect_stdout(output):
            failed = run(case / "layout.def", case / "scan_chains.txt", settings_path, [rule], masters, config,
                         case / "spares.tsv")
        print(output.getvalue(), end="")
        says = (case / "says").read_text().strip() if (case / "says").exists() else ""
        if rule not in failed:
            print(f"WRONG: case {case.name} passed rule {rule}")
            wrong += 1
        elif says not in output.getvalue():
            print(f"WRONG: case {case.name} failed rule {rule} without saying '{says}'")
            wrong += 1
    print(f"{len(cases) - wrong} of {len(cases)} bad inputs failed as they should")
    return wrong == 0


def main():
    parser = argparse.ArgumentParser(description="Hold a placed layout to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_path", default="build/flow/placed.def")
    parser.add_argument("--chains", default="build/flow/scan_chains.txt")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--signoff", default="signoff/flatiron_vtm.toml", help="sign-off configuration with the scan offsets")
    parser.add_argument("--spares", help="the places the spare stage gave the spare cells")
    parser.add_argument("--only", help="rules to run, parted by commas")
    parser.add_argument("--cases", help="folder of bad inputs that must each fail")
    args = parser.parse_args()

    masters = read_lefs(kit_lefs())
    if args.cases:
        sys.exit(0 if run_cases(args.cases, args.settings, masters, args.signoff) else 1)
    rules = args.only.split(",") if args.only else RULES
    unknown = [rule for rule in rules if rule not in CHECKS]
    if unknown:
        parser.error(f"unknown rules {unknown}")
    print(f"Checking {args.def_path} and {args.chains}")
    if args.spares and not Path(args.spares).exists():
        parser.error(f"no spare listing {args.spares}")
    failed = run(args.def_path, args.chains, args.settings, rules, masters, args.signoff, args.spares)
    print("floorplan check: " + ("failed " + ", ".join(failed) if failed else "passed"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
