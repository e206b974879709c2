#!/usr/bin/env python3
"""Bad inputs of the clock check."""

import shutil
from pathlib import Path

HERE = Path(__file__).resolve().parent
HEADER = "# kind\tclock\tgroup\tpin\tparent\tearly_rise\tlate_rise\tearly_fall\tlate_fall"
EARLY = 0.95
LATE = 1.05
SCALE = {"slow": 1.0, "typ": 0.65, "fast": 0.45}
HALF_PERIOD = 5.0
CHANNELS = 28
DS1_LEAVES = ("clkbuf_leaf_0_0/X", "clkbuf_leaf_3_1/X")
OWN = {"data": (5.6, 5.9), "clk": (6.0, 6.3)}


def round4(value):
    return float(f"{value:.4f}")


class Chip:
    """A small chip: one tree per clock, each point with its nominal delay from its parent."""

    def __init__(self, mode):
        self.mode = mode
        self.points = {}
        self.order = []
        self.add("node", "clk", "-", "clk", None, 0.0)
        self.add("node", "clk", "-", "u_pad_clk/p2c", "clk", 1.2)
        if mode == "shift":
            self.add("node", "clk", "-", "u_core.u_clock_stagger.u_shift_gate.u_cell/GCLK", "u_pad_clk/p2c", 0.2)
            tap = "u_core.u_clock_stagger.u_shift_gate.u_cell/GCLK"
        else:
            tap = "u_pad_clk/p2c"
        for group in range(4):
            if mode == "shift" and group > 0:
                step = f"u_core.u_clock_stagger.gen_step[{group}].u_delay/X"
                self.add("node", "clk", "-", step, tap, 7.0)
                tap = step
            mux = f"u_core.u_clock_stagger.gen_group[{group}].u_mux.u_cell/X"
            self.add("node", "clk", "-", mux, tap, 0.3)
            self.add("node", "clk", "-", f"clk_trunk_{group}/X", mux, 0.6)
            self.add("node", "clk", "-", f"clkbuf_{group}/X", f"clk_trunk_{group}/X", 0.3)
            for leaf in range(2):
                self.add("node", "clk", "-", f"clkbuf_leaf_{group}_{leaf}/X", f"clkbuf_{group}/X", 0.4)
            for index in range(2):
                self.add("register", "clk", group, f"u_core.g{group}_r{index}/CLK",
                         f"clkbuf_leaf_{group}_{index}/X", 0.02 + 0.08 * index)
        self.add("node", "clk", "-", "clk_macro_3/X", "clkbuf_3/X", 0.3)
        self.add("memory", "clk", 3, "u_core.u_mem/A_CLK", "clk_macro_3/X", 0.02)
        if mode == "func":
            for bus in ("rx", "tx"):
                self.add("node", f"{bus}_clk", "-", f"{bus}_clk", None, 0.0)
                self.add("node", f"{bus}_clk", "-", f"u_pad_{bus}_clk/p2c", f"{bus}_clk", 1.0)
                self.add("register", f"{bus}_clk", "-", f"u_core.u_{bus}/CLK", f"u_pad_{bus}_clk/p2c", 0.1)
        for channel in range(CHANNELS):
            for side in ("data", "clk"):
                self.add("register", "clk", 0, f"u_core.u_ds1_out.ds1_{side}[{channel}]/CLK", DS1_LEAVES[0], 0.02)
        self.pads = {}
        for channel in range(CHANNELS):
            for side in ("data", "clk"):
                self.pads[f"ds1_{side}[{channel}]"] = [f"u_core.u_ds1_out.ds1_{side}[{channel}]/CLK", *OWN[side]]

    def add(self, kind, clock, group, pin, parent, delay):
        self.points[pin] = {"kind": kind, "clock": clock, "group": group, "parent": parent, "delay": delay,
                            "row": None}
        if pin not in self.order:
            self.order.append(pin)

    def path(self, pin):
        chain = []
        while pin is not None:
            chain.append(pin)
            pin = self.points[pin]["parent"]
        return chain[::-1]

    def nominal(self, pin, corner):
        return SCALE[corner] * sum(self.points[point]["delay"] for point in self.path(pin))

    def arrivals(self, pin, corner):
        rise = self.nominal(pin, corner)
        return [round4(EARLY * rise), round4(LATE * rise), round4(HALF_PERIOD + EARLY * rise),
                round4(HALF_PERIOD + LATE * rise)]

    def pad_arrivals(self, name, corner):
        launch, rise, fall = self.pads[name]
        clock = self.nominal(launch, corner)
        own_rise = clock + SCALE[corner] * rise
        own_fall = clock + SCALE[corner] * fall
        return [round4(EARLY * own_rise), round4(LATE * own_rise), round4(EARLY * own_fall), round4(LATE * own_fall)]

    def rows(self, corner):
        lines = []
        for pin in self.order:
            point = self.points[pin]
            values = point["row"] or [point["kind"], point["clock"], str(point["group"]), pin,
                                      point["parent"] or "-", *(f"{v:.4f}" for v in self.arrivals(pin, corner))]
            lines.append(values)
        for name, (launch, _, _) in self.pads.items():
            pin = f"u_pad_{name.replace('[', '_').replace(']', '')}/pad"
            lines.append(["pad", name, "-", pin, launch, *(f"{v:.4f}" for v in self.pad_arrivals(name, corner))])
        return lines

    def write(self, folder, corner, change=None):
        lines = self.rows(corner)
        if change:
            lines = change(lines)
        text = [f"# made by {Path(__file__).name}", HEADER, f"# mode {self.mode} corner {corner} spef final.spef"]
        text += ["\t".join(line) if isinstance(line, list) else line for line in lines]
        (folder / f"arrivals_{self.mode}_{corner}.tsv").write_text("\n".join(text) + "\n")


# Figures as the check should find them

def common(chip, first, second):
    shared = [a for a, b in zip(chip.path(first), chip.path(second)) if a == b]
    return shared[-1]


def pessimism(chip, pin, corner):
    early, late = chip.arrivals(pin, corner)[:2]
    return late - early


def skew(chip, corner, pins):
    return max(chip.arrivals(a, corner)[1] - chip.arrivals(b, corner)[0] - pessimism(chip, common(chip, a, b), corner)
               for a in pins for b in pins if a != b)


def pair_skew(chip, corner, channel):
    data, clock = f"ds1_data[{channel}]", f"ds1_clk[{channel}]"
    node = common(chip, chip.pads[data][0], chip.pads[clock][0])
    removed = pessimism(chip, node, corner)
    d = chip.pad_arrivals(data, corner)
    k = chip.pad_arrivals(clock, corner)
    data_way = max(d[1], d[3]) - min(k[0], k[2])
    clock_way = max(k[1], k[3]) - min(d[0], d[2])
    old = max(abs(a - b) for a in (d[0], d[2]) for b in (k[0], k[2]))
    old = max(old, *(abs(a - b) for a in (d[1], d[3]) for b in (k[1], k[3])))
    return max(data_way, clock_way) - removed, old


def group_pins(chip, group):
    return [pin for pin, point in chip.points.items() if point["kind"] != "node" and point["group"] == group
            and point["clock"] == "clk"]


# Cases

def case(name, rule, expect, files):
    folder = HERE / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir()
    (folder / "rule").write_text(rule + "\n")
    (folder / "expect").write_text(expect + "\n")
    for mode, corner, chip, change in files:
        chip.write(folder, corner, change)
    print(f"{name}: {rule}, expecting '{expect}'")


def func_files(corners, chip=None, change=None, at=None):
    chip = chip or Chip("func")
    return [("func", corner, chip, change if at in (None, corner) else None) for corner in corners]


def shift_files(corners, chip=None, change=None, at=None):
    chip = chip or Chip("shift")
    return [("shift", corner, chip, change if at in (None, corner) else None) for corner in corners]


def edit(pin, column, value):
    """Set one field of the row of a pin."""
    index = ["kind", "clock", "group", "pin", "parent", "early_rise", "late_rise", "early_fall", "late_fall"].index(column)

    def change(lines):
        for line in lines:
            if line[3] == pin:
                line[index] = value
        return lines
    return change


def main():
    skew_corners = ("slow", "fast")
    all_corners = ("slow", "typ", "fast")

    # Write the skew cases
    chip = Chip("shift")
    chip.points["u_core.g1_r1/CLK"]["delay"] += 0.8
    figure = skew(chip, "slow", group_pins(chip, 1))
    case("skew_group_spread", "clock_skew", f"worst skew {figure:.3f} ns at shift slow group 1",
         func_files(skew_corners) + shift_files(skew_corners, chip))

    chip = Chip("func")
    chip.points["u_core.g1_r1/CLK"]["delay"] += 0.4
    pins = group_pins(chip, 0) + group_pins(chip, 1) + group_pins(chip, 2) + group_pins(chip, 3)
    figure = skew(chip, "slow", pins)
    registers = [pin for pin in pins if chip.points[pin]["kind"] == "register"]
    middles = [sum(chip.arrivals(pin, "slow")[:2]) / 2 for pin in registers]
    assert max(middles) - min(middles) <= 0.6 < skew(chip, "slow", registers)
    case("skew_late_against_early", "clock_skew", f"worst skew {figure:.3f} ns at func slow clock clk",
         func_files(skew_corners, chip) + shift_files(skew_corners))

    chip = Chip("func")
    chip.points["clk_macro_3/X"]["delay"] += 0.6
    pins = [pin for pin, point in chip.points.items() if point["kind"] != "node" and point["clock"] == "clk"]
    figure = skew(chip, "slow", pins)
    registers = [pin for pin in pins if chip.points[pin]["kind"] == "register"]
    assert skew(chip, "slow", registers) <= 0.6 < figure
    case("skew_memory", "clock_skew", f"worst skew {figure:.3f} ns at func slow clock clk",
         func_files(skew_corners, chip) + shift_files(skew_corners))

    case("skew_missing_corner", "clock_skew", "arrivals_shift_fast.tsv not found",
         func_files(skew_corners) + shift_files(("slow",)))
    case("skew_unclocked", "clock_skew", "registers without a clock",
         func_files(skew_corners, change=edit("u_core.g2_r1/CLK", "clock", "none"), at="fast")
         + shift_files(skew_corners))
    case("skew_broken_tree", "clock_skew", "clkbuf_leaf_9_0/X, parent of u_core.g2_r0/CLK, is not in the clk tree",
         func_files(skew_corners, change=edit("u_core.g2_r0/CLK", "parent", "clkbuf_leaf_9_0/X"), at="slow")
         + shift_files(skew_corners))

    # Write the insertion cases
    chip = Chip("func")
    chip.points["u_core.g2_r0/CLK"]["delay"] += 0.9
    figure = chip.arrivals("u_core.g2_r0/CLK", "slow")[1]
    case("insertion_late", "clock_insertion", f"late insertion {figure:.3f} ns at u_core.g2_r0/CLK",
         func_files(("slow",), chip))

    chip = Chip("func")
    chip.points["clk_macro_3/X"]["delay"] += 0.65
    figure = chip.arrivals("u_core.u_mem/A_CLK", "slow")[1]
    assert max(chip.arrivals(pin, "slow")[1] for pin in chip.points if chip.points[pin]["kind"] == "register") <= 3.5
    case("insertion_memory", "clock_insertion", f"late insertion {figure:.3f} ns at u_core.u_mem/A_CLK",
         func_files(("slow",), chip))

    case("insertion_unparsed", "clock_insertion", "unparsed line",
         func_files(("slow",), change=lambda lines: lines + ["register\tclk\t0\tu_core.g0_r2/CLK\t2.9\t3.1"]))

    # Write the separation cases
    chip = Chip("shift")
    chip.points["u_core.u_clock_stagger.gen_step[3].u_delay/X"]["delay"] = 4.5
    late_pins = group_pins(chip, 2)
    early_pins = group_pins(chip, 3)
    figure = min(chip.arrivals(b, "fast")[0] - chip.arrivals(a, "fast")[1] + pessimism(chip, common(chip, a, b), "fast")
                 for a in late_pins for b in early_pins if chip.points[a]["kind"] == "register"
                 and chip.points[b]["kind"] == "register")
    case("separation_close", "shift_separation", f"least separation {figure:.3f} ns at fast group 2 to 3",
         shift_files(all_corners, chip))
    case("separation_ungrouped", "shift_separation", "register u_core.g1_r0/CLK belongs to no stagger group",
         shift_files(all_corners, change=edit("u_core.g1_r0/CLK", "group", "-"), at="typ"))

    # Write the DS1 cases
    chip = Chip("func")
    chip.pads["ds1_data[27]"][1:] = [8.0, 8.3]
    figure, _ = pair_skew(chip, "slow", 27)
    case("ds1_pair_apart", "ds1_pairs", f"largest pair skew {figure:.3f} ns at slow channel 27",
         func_files(all_corners, chip))

    chip = Chip("func")
    chip.pads["ds1_data[12]"][1:] = [4.4, 4.7]
    figure, old = pair_skew(chip, "slow", 12)
    assert old <= 2.0 < figure
    case("ds1_pair_late_against_early", "ds1_pairs", f"largest pair skew {figure:.3f} ns at slow channel 12",
         func_files(all_corners, chip))

    # The same own delays pass when both registers hang on one leaf
    chip = Chip("func")
    chip.pads["ds1_data[20]"][1:] = [4.9, 5.2]
    passing, _ = pair_skew(chip, "slow", 20)
    chip.points["u_core.u_ds1_out.ds1_data[20]/CLK"]["parent"] = DS1_LEAVES[1]
    figure, _ = pair_skew(chip, "slow", 20)
    assert passing <= 2.0 < figure
    case("ds1_pair_parted_registers", "ds1_pairs", f"largest pair skew {figure:.3f} ns at slow channel 20",
         func_files(all_corners, chip))

    chip = Chip("func")
    chip.pads["ds1_clk[5]"] = [chip.pads["ds1_data[5]"][0], 7.6, 7.9]
    figure, _ = pair_skew(chip, "slow", 5)
    assert common(chip, chip.pads["ds1_data[5]"][0], chip.pads["ds1_clk[5]"][0]) == chip.pads["ds1_data[5]"][0]
    case("ds1_pair_one_register", "ds1_pairs", f"largest pair skew {figure:.3f} ns at slow channel 5",
         func_files(all_corners, chip))

    case("ds1_pair_missing", "ds1_pairs", "no arrival at the pads of DS1 pair 27",
         func_files(all_corners, change=lambda lines: [line for line in lines if line[1] != "ds1_clk[27]"], at="slow"))
    case("ds1_pad_untimed", "ds1_pairs", "u_pad_ds1_data_5/pad has no late_rise arrival",
         func_files(all_corners, change=edit("u_pad_ds1_data_5/pad", "late_rise", "none"), at="typ"))
    case("ds1_pad_unlaunched", "ds1_pairs", "no register launches u_pad_ds1_clk_9/pad",
         func_files(all_corners, change=edit("u_pad_ds1_clk_9/pad", "parent", "-"), at="fast"))


if __name__ == "__main__":
    main()
