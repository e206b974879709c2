#!/usr/bin/env python3
"""Spare cell islands."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict, deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan as floorplan  # noqa: E402


def spare_settings(settings):
    words = settings[("spares", "mix")].split()
    mix = {words[k]: int(words[k + 1]) for k in range(0, len(words), 2)}
    low, high = (int(value) for value in settings[("spares", "islands")].split())
    return {
        "prefix": settings[("spares", "prefix")],
        "mix": mix,
        "tie": settings[("spares", "tie")].split(),
        "tie_fanout": int(settings[("spares", "tie_fanout")]),
        "islands": (low, high),
        "reach": float(settings[("spares", "reach")]),
        "channel_sites": int(settings[("spares", "channel_sites")]),
        "grid": float(settings[("spares", "grid")]),
        "edge_space": float(settings[("spares", "edge_space")]),
        "halo": float(settings[("macros", "halo")]),
        "solve_effort": float(settings[("spares", "solve_effort")]),
        "threads": int(settings[("spares", "threads")]),
    }


# Paths around the macros

class Grid:
    """Square cells over the core; a cell whose centre lies in a macro is blocked."""

    def __init__(self, core, macros, step):
        self.x0, self.y0, x1, y1 = core
        self.step = step
        self.nx = int(math.ceil((x1 - self.x0) / step))
        self.ny = int(math.ceil((y1 - self.y0) / step))
        self.blocked = bytearray(self.nx * self.ny)
        for box in macros:
            for index in self.cells_in(box):
                self.blocked[index] = 1

    def centre(self, index):
        return (self.x0 + (index % self.nx + 0.5) * self.step, self.y0 + (index // self.nx + 0.5) * self.step)

    def cell(self, x, y):
        i = min(max(int((x - self.x0) / self.step), 0), self.nx - 1)
        j = min(max(int((y - self.y0) / self.step), 0), self.ny - 1)
        return j * self.nx + i

    def mask(self, boxes):
        marked = bytearray(self.nx * self.ny)
        for box in boxes:
            for index in self.cells_in(box):
                marked[index] = 1
        return marked

    def free_cell(self, x, y, blocked=None):
        """The cell of a point, or the nearest one that is not blocked."""
        blocked = self.blocked if blocked is None else blocked
        start = self.cell(x, y)
        seen = {start}
        queue = deque([start])
        while queue:
            index = queue.popleft()
            if not blocked[index]:
                return index
            i = index % self.nx
            for neighbour, inside in ((index - 1, i > 0), (index + 1, i < self.nx - 1),
                                      (index - self.nx, index >= self.nx),
                                      (index + self.nx, index < self.nx * (self.ny - 1))):
                if inside and neighbour not in seen:
                    seen.add(neighbour)
                    queue.append(neighbour)
        return start

    def cells_in(self, box):
        bx0, by0, bx1, by1 = box
        first_i = max(int(math.ceil((bx0 - self.x0) / self.step - 0.5)), 0)
        last_i = min(int(math.floor((bx1 - self.x0) / self.step - 0.5)), self.nx - 1)
        first_j = max(int(math.ceil((by0 - self.y0) / self.step - 0.5)), 0)
        last_j = min(int(math.floor((by1 - self.y0) / self.step - 0.5)), self.ny - 1)
        for j in range(first_j, last_j + 1):
            for i in range(first_i, last_i + 1):
                yield j * self.nx + i

    def box_cells(self, box):
        """The cells of a box, at least the one at its centre."""
        return set(self.cells_in(box)) | {self.cell((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)}

    def distances(self, starts):
        """Steps from the nearest start cell along free cells, -1 where none reaches."""
        distance = [-1] * (self.nx * self.ny)
        queue = deque()
        for index in starts:
            if distance[index] < 0:
                distance[index] = 0
                queue.append(index)
        while queue:
            index = queue.popleft()
            reached = distance[index] + 1
            i = index % self.nx
            for neighbour, inside in ((index - 1, i > 0), (index + 1, i < self.nx - 1),
                                      (index - self.nx, index >= self.nx),
                                      (index + self.nx, index < self.nx * (self.ny - 1))):
                if inside and distance[neighbour] < 0 and not self.blocked[neighbour]:
                    distance[neighbour] = reached
                    queue.append(neighbour)
        return distance

    def ball(self, starts, limit):
        """The free cells within limit steps of the start cells."""
        seen = {index: 0 for index in starts}
        queue = deque(seen)
        while queue:
            index = queue.popleft()
            reached = seen[index] + 1
            if reached > limit:
                continue
            i = index % self.nx
            for neighbour, inside in ((index - 1, i > 0), (index + 1, i < self.nx - 1),
                                      (index - self.nx, index >= self.nx),
                                      (index + self.nx, index < self.nx * (self.ny - 1))):
                if inside and neighbour not in seen and not self.blocked[neighbour]:
                    seen[neighbour] = reached
                    queue.append(neighbour)
        return set(seen)


def channels(macros):
    """The channel between the two macros of each lane and of the store, by name."""
    groups = defaultdict(list)
    for name, box in macros.items():
        lane = re.search(r"lane\D*(\d+)", name)
        groups[f"lane {lane.group(1)}" if lane else "store"].append(box)
    found = {}
    for group, boxes in sorted(groups.items()):
        if len(boxes) != 2:
            continue
        lower, upper = sorted(boxes, key=lambda box: box[1])
        found[group] = (max(lower[0], upper[0]), lower[3], min(lower[2], upper[2]), upper[1])
    return found


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def grow(box, dx, dy):
    return (box[0] - dx, box[1] - dy, box[2] + dx, box[3] + dy)


# Planning

def read_plan_input(path):
    data = {"macros": {}, "blockages": [], "registers": [], "keepout": None, "core": None, "island": None}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "macro":
            data["macros"][words[1]] = tuple(float(word) for word in words[2:])
            continue
        values = tuple(float(word) for word in words[1:])
        if words[0] in ("core", "keepout", "island"):
            data[words[0]] = values
        elif words[0] == "blockage":
            data["blockages"].append(values)
        elif words[0] == "register":
            data["registers"].append(values)
    return data


def plan_islands(data, spares):
    """Reserved sites in each channel, and the fewest islands elsewhere that reach every register."""
    from ortools.sat.python import cp_model

    core = data["core"]
    step = spares["grid"]
    grid = Grid(core, data["macros"].values(), step)
    half_x, half_y = data["island"][0] / 2, data["island"][1] / 2
    channel_boxes = channels(data["macros"])

    # Take places on a coarse grid outside the macros, their halos, the keep-out,
    # the channel mouths and the channels
    excluded = [grow(box, spares["halo"] + half_x, spares["halo"] + half_y) for box in data["macros"].values()]
    excluded += [grow(box, half_x, half_y) for box in data["blockages"]]
    excluded.append(grow(data["keepout"], spares["halo"] + half_x, spares["halo"] + half_y))
    excluded += [grow(box, half_x, half_y) for box in channel_boxes.values()]
    edge = spares["edge_space"]
    room = (core[0] + edge + half_x, core[1] + edge + half_y, core[2] - edge - half_x, core[3] - edge - half_y)
    candidates = []
    for index in range(0, grid.nx * grid.ny):
        point = grid.centre(index)
        if (index % grid.nx) % 2 == 0 and (index // grid.nx) % 2 == 0 and inside(point, room) \
                and not any(inside(point, box) for box in excluded):
            candidates.append((point, None))

    # Reserve sites evenly along the middle of each channel
    count = spares["channel_sites"]
    for group, box in channel_boxes.items():
        for part in range(count):
            x = box[0] + (part + 0.5) * (box[2] - box[0]) / count
            candidates.append(((x, (box[1] + box[3]) / 2), (group, part)))

    # Count the registers in each grid cell, and which cells each place reaches
    # A register that global placement left in a macro's halo or the keep-out counts
    # where legal placement will take it, on the nearest row.
    rowless = grid.mask([grow(box, spares["halo"], spares["halo"]) for box in data["macros"].values()]
                        + [data["keepout"]])
    weight = Counter(grid.free_cell(x, y, rowless) for x, y in data["registers"])
    reach = int(spares["reach"] / step) - 1
    def island_box(point):
        return (point[0] - half_x, point[1] - half_y, point[0] + half_x, point[1] + half_y)

    balls = [{cell for cell in grid.ball(grid.box_cells(island_box(point)), reach) if cell in weight}
             for point, _ in candidates]
    needed = defaultdict(list)
    for number, ball in enumerate(balls):
        for cell in ball:
            needed[cell].append(number)
    stranded = set(weight) - set(needed)
    if stranded:
        cells = sorted(stranded)[:3]
        raise SystemExit(f"spare plan: no site reaches the registers at {[grid.centre(c) for c in cells]}")
    print(f"spare plan: {len(data['registers'])} registers in {len(weight)} cells of {step:.0f} um, "
          f"{len(candidates)} places, {len(channel_boxes)} channels")

    # Cover every register with the fewest islands, the channel sites among them
    # Cells that the same places reach make one constraint.
    model = cp_model.CpModel()
    chosen = [model.NewBoolVar(f"site{number}") for number in range(len(candidates))]
    reserved = [number for number, (_, part) in enumerate(candidates) if part is not None]
    for number in reserved:
        model.Add(chosen[number] == 1)
    for numbers in {tuple(numbers) for numbers in needed.values()}:
        if not set(numbers) & set(reserved):
            model.AddBoolOr([chosen[number] for number in numbers])
    model.Minimize(sum(chosen))
    solver = cp_model.CpSolver()
    solver.parameters.max_deterministic_time = spares["solve_effort"]
    solver.parameters.num_workers = spares["threads"]
    solver.parameters.interleave_search = True
    solver.parameters.random_seed = 1
    result = solver.Solve(model)
    if result not in (cp_model.OPTIMAL, cp_model.FEASIBLE):
        raise SystemExit(f"spare plan: the cover found no solution ({solver.StatusName(result)})")
    print(f"spare plan: {int(solver.ObjectiveValue())} islands "
          f"({solver.StatusName(result).lower()}, at least {int(solver.BestObjectiveBound())}, "
          f"{solver.WallTime():.0f} s, effort {solver.deterministic_time:.0f})")
    sites = []
    taken = set()
    for number, (point, part) in enumerate(candidates):
        if solver.Value(chosen[number]):
            sites.append((point[0], point[1], f"{part[0]} channel" if part else "cover"))
            taken.add(number)

    # Add islands where the registers are densest, up to the least count
    low, high = spares["islands"]
    near = reach // 2
    close = set()
    for x, y, _ in sites:
        close |= {cell for cell in grid.ball(grid.box_cells(island_box((x, y))), near) if cell in weight}
    small = {}
    while len(sites) < low:
        for number, (point, part) in enumerate(candidates):
            if number not in small and part is None:
                small[number] = {cell for cell in grid.ball(grid.box_cells(island_box(point)), near) if cell in weight}
        best = max((number for number in small if number not in taken),
                   key=lambda number: (sum(weight[cell] for cell in small[number] - close), -number))
        point = candidates[best][0]
        sites.append((point[0], point[1], "dense"))
        taken.add(best)
        close |= small[best]
    if len(sites) > high:
        raise SystemExit(f"spare plan: {len(sites)} islands are needed, more than {high}")
    print(f"spare plan: {len(sites)} islands")
    return sites


# Islands in a layout

def spare_instances(layout, spares):
    pattern = re.compile(rf"^{re.escape(spares['prefix'])}_(\d+)_(\w+)_(\d+)$")
    found = {}
    for name, component in layout.components.items():
        match = pattern.match(name)
        if match:
            found[name] = (int(match.group(1)), component)
    return found


def island_boxes(layout, masters, instances):
    cells = defaultdict(list)
    for name, (island, component) in instances.items():
        if component["at"]:
            cells[island].append(floorplan.component_box(component, masters[component["master"]]))
    boxes = {}
    for island, found in cells.items():
        boxes[island] = tuple(floorplan.microns(value, layout) for value in (
            min(b[0] for b in found), min(b[1] for b in found), max(b[2] for b in found), max(b[3] for b in found)))
    return boxes


def read_placed(path):
    placed = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "spare":
            placed[fields[1]] = {"master": fields[2], "island": int(fields[3]), "at": (int(fields[4]), int(fields[5]))}
    return placed


def inspect(layout, masters, settings, placed=None):
    """Give each spare's row for the report, the figures and the first broken rule."""
    spares = spare_settings(settings)
    tie_master, tie_pin = spares["tie"]
    instances = spare_instances(layout, spares)
    islands = defaultdict(list)
    for name, (island, component) in instances.items():
        islands[island].append(name)
    rows = []
    problems = []

    def problem(text):
        problems.append(text)

    # Mix
    for island, names in sorted(islands.items()):
        mix = Counter(instances[name][1]["master"] for name in names)
        ties = mix.pop(tie_master, 0)
        if dict(mix) != spares["mix"]:
            missing = {m: n - mix.get(m, 0) for m, n in spares["mix"].items() if mix.get(m, 0) != n}
            extra = sorted(set(mix) - set(spares["mix"]))
            problem(f"island {island} holds {sum(mix.values())} spares, off the mix by {missing}"
                    + (f" and with {extra}" if extra else ""))
            break
        inputs = sum(count * sum(1 for pin in masters[m]["pins"].values()
                                 if pin["direction"] == "INPUT" and pin["use"] in ("SIGNAL", "CLOCK"))
                     for m, count in spares["mix"].items())
        if ties < math.ceil(inputs / spares["tie_fanout"]):
            problem(f"island {island} has {ties} tie cells for {inputs} inputs")
            break

    # Placement
    for name, (island, component) in sorted(instances.items()):
        if component["status"] != "FIXED":
            problem(f"spare {name} is {component['status'] or 'unplaced'}, not fixed")
            break

    # Tie-offs
    if not layout.has_nets:
        problem("the layout has no nets, so the tie-offs cannot be checked")
    for name, (island, component) in sorted(instances.items()):
        if problems or not layout.has_nets:
            break
        master = masters[component["master"]]
        for pin, view in master["pins"].items():
            if view["use"] not in ("SIGNAL", "CLOCK"):
                continue
            net = layout.pin_net.get((name, pin))
            if component["master"] == tie_master:
                if pin != tie_pin:
                    continue
                loads = [p for p in layout.net_pins.get(net, []) if p != (name, pin)]
                if len(loads) > spares["tie_fanout"]:
                    problem(f"tie {name} drives {len(loads)} pins")
                for load in loads:
                    if load[0] not in instances or instances[load[0]][0] != island:
                        problem(f"tie {name} of island {island} drives {load[0]}/{load[1]}")
                        break
            elif view["direction"] == "INPUT":
                drivers = [p for p in layout.net_pins.get(net, [])
                           if p[0] in instances and instances[p[0]][1]["master"] == tie_master and p[1] == tie_pin]
                if net is None or len(drivers) != 1 or instances[drivers[0][0]][0] != island:
                    problem(f"spare {name} pin {pin} is on net {net}, not tied by a tie of island {island}")
                    break
            else:
                others = [p for p in layout.net_pins.get(net, []) if p != (name, pin)]
                if others:
                    problem(f"spare {name} output {pin} drives {others[0][0]}/{others[0][1]}")
                    break

    # Against the places the spare stage gave them
    status = {}
    if placed is not None:
        for name, entry in sorted(placed.items()):
            component = layout.components.get(name)
            if name not in instances or component is None:
                status[name] = "removed"
            elif component["master"] != entry["master"]:
                status[name] = f"resized from {entry['master']}"
            elif component["at"] != entry["at"]:
                x, y = (floorplan.microns(value, layout) for value in entry["at"])
                status[name] = f"moved from ({x:.2f}, {y:.2f})"
        for name in instances:
            if name not in placed:
                status[name] = "not placed by the spare stage"
        if status and not problems:
            name = sorted(status)[0]
            problem(f"{len(status)} spares differ from the spare stage's places, such as {name} ({status[name]})")

    # Spread
    # A register's path counts to the nearest cell of an island, and is also given
    # to the island's centre.
    boxes = island_boxes(layout, masters, instances)
    centres = {island: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for island, box in boxes.items()}
    macros = {}
    for name, component in layout.components.items():
        master = masters.get(component["master"])
        if master and master["class"].startswith("BLOCK") and component["at"]:
            macros[name] = tuple(floorplan.microns(v, layout) for v in floorplan.component_box(component, master))
    core = tuple(floorplan.microns(v, layout) for v in floorplan.core_box(layout))
    registers = []
    for name, component in layout.components.items():
        if name in instances or not component["at"] or not re.match(r"sg13g2_s?df", component["master"]):
            continue
        box = floorplan.component_box(component, masters[component["master"]])
        registers.append((name, floorplan.microns((box[0] + box[2]) / 2, layout),
                          floorplan.microns((box[1] + box[3]) / 2, layout)))
    step = spares["grid"] / 2
    farthest = (0.0, None)
    farthest_centre = 0.0
    beyond = []
    if boxes and registers:
        grid = Grid(core, macros.values(), step)
        to_island = grid.distances(set().union(*(grid.box_cells(box) for box in boxes.values())))
        to_centre = grid.distances({grid.cell(*centre) for centre in centres.values()})
        for name, x, y in registers:
            cell = grid.free_cell(x, y)
            path = math.inf if to_island[cell] < 0 else to_island[cell] * step
            if path > farthest[0]:
                farthest = (path, name)
            if path > spares["reach"]:
                beyond.append(name)
            farthest_centre = max(farthest_centre, math.inf if to_centre[cell] < 0 else to_centre[cell] * step)
    if beyond and not problems:
        problem(f"{len(beyond)} registers have no island within {spares['reach']:.0f} um, "
                f"the farthest {farthest[1]} at {farthest[0]:.0f} um")

    # Reserved sites in the channels
    sites = {}
    for group, box in channels(macros).items():
        held = sum(1 for centre in centres.values() if inside(centre, box))
        sites[group] = held
        if held < spares["channel_sites"] and not problems:
            problem(f"the {group} channel holds {held} islands, not {spares['channel_sites']}")

    # Count
    low, high = spares["islands"]
    cells = sum(1 for _, component in instances.values() if component["master"] != tie_master)
    if not low <= len(islands) <= high and not problems:
        problem(f"{len(islands)} islands, not {low} to {high}")

    for name, (island, component) in sorted(instances.items(), key=lambda item: (item[1][0], item[0])):
        x, y = (floorplan.microns(v, layout) for v in component["at"]) if component["at"] else (math.nan, math.nan)
        rows.append((name, component["master"], island, x, y, status.get(name, "as placed" if placed else "")))
    for name, entry in sorted(placed.items() if placed else []):
        if status.get(name) == "removed":
            x, y = (floorplan.microns(v, layout) for v in entry["at"])
            rows.append((name, entry["master"], entry["island"], x, y, "removed"))
    figures = {
        "islands": len(islands),
        "spares": cells,
        "ties": len(instances) - cells,
        "registers": len(registers),
        "farthest_um": farthest[0],
        "farthest": farthest[1],
        "farthest_centre_um": farthest_centre,
        "channel_islands": sites,
    }
    return rows, figures, problems


# Report

def write_report(path, source, rows, figures, problems):
    lines = [
        f"# spare cells of {source}",
        f"# islands {figures['islands']}, spares {figures['spares']}, ties {figures['ties']}",
        f"# farthest of {figures['registers']} registers from an island: {figures['farthest_um']:.0f} um "
        f"({figures['farthest']}), {figures['farthest_centre_um']:.0f} um from an island's centre",
        "# islands in the channels: " + ", ".join(f"{group} {n}" for group, n in figures["channel_islands"].items()),
        "# instance\tcell\tisland\tx_um\ty_um\tstate",
    ]
    for name, master, island, x, y, state in rows:
        lines.append(f"{name}\t{master}\t{island}\t{x:.2f}\t{y:.2f}\t{state}")
    lines += [f"# FAIL {text}" for text in problems]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Plan the spare islands, or report them in a layout.")
    parser.add_argument("--settings", default="flow/settings.tcl")
    commands = parser.add_subparsers(dest="command", required=True)
    plan = commands.add_parser("plan", help="island sites from the registers and macros of a placement")
    plan.add_argument("--input", required=True)
    plan.add_argument("--out", required=True)
    report = commands.add_parser("report", help="each spare of a DEF, its island and place")
    report.add_argument("--def", dest="def_path", required=True)
    report.add_argument("--placed", help="the places the spare stage gave them")
    report.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = floorplan.read_settings(args.settings)
    if args.command == "plan":
        sites = plan_islands(read_plan_input(args.input), spare_settings(settings))
        Path(args.out).write_text("".join(f"site\t{x:.3f}\t{y:.3f}\t{kind}\n" for x, y, kind in sites))
        return 0

    print(f"spare report: {args.def_path}")
    layout = floorplan.read_def(args.def_path)
    masters = floorplan.read_lefs(floorplan.kit_lefs())
    placed = read_placed(args.placed) if args.placed else None
    rows, figures, problems = inspect(layout, masters, settings, placed)
    write_report(args.out, args.def_path, rows, figures, problems)
    print(f"spare report: {figures['islands']} islands, {figures['spares']} spares, {figures['ties']} ties, "
          f"farthest register {figures['farthest_um']:.0f} um; written to {args.out}")
    for text in problems:
        print(f"spare report: {text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
