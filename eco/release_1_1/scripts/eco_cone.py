# Fan-in cones of changed registers, as layout edits

import argparse
import re
import sys
from collections import Counter

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\[\d+(?::\d+)?\]|[{}(),.;]")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# Read pin directions and sequential cells from Liberty
def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    with open(path) as file:
        for line in file:
            match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match:
                cell = {"outputs": set(), "inputs": set(), "sequential": False}
                cells[match.group(1)] = cell
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if match and pin is not None:
                cell["outputs" if match.group(1) == "output" else "inputs"].add(pin)
                continue
            if re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                cell["sequential"] = True
    return cells


# Split a flat netlist into ports and instances with their connections
def read_netlist(path):
    with open(path) as file:
        text = re.sub(r"/\*.*?\*/", "", file.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = TOKEN.findall(text)
    ports = {}
    instances = {}
    position = 0

    def statement():
        nonlocal position
        start = position
        if tokens[position] == "endmodule":
            position += 1
            return ["endmodule"]
        while tokens[position] != ";":
            position += 1
        position += 1
        return tokens[start:position - 1]

    while position < len(tokens):
        words = statement()
        if words[0] == "endmodule":
            break
        if words[0] in ("module", "wire"):
            continue
        if words[0] in ("input", "output", "inout"):
            names = words[1:]
            if names and names[0].startswith("["):
                high, low = (int(value) for value in names[0][1:-1].split(":"))
                names = names[1:]
                for name in names:
                    if name != ",":
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports[f"{name}[{bit}]"] = words[0]
            else:
                for name in names:
                    if name != ",":
                        ports[name] = words[0]
            continue
        if words[0] == "assign":
            fail(f"{path}: assign statements are not read ({' '.join(words[:6])})")
        master, name = words[0], clean(words[1])
        connections = {}
        index = 3
        while index < len(words) - 1:
            if words[index] == ".":
                pin = words[index + 1]
                depth = 0
                expression = []
                index += 2
                while True:
                    token = words[index]
                    if token == "(":
                        depth += 1
                        if depth == 1:
                            index += 1
                            continue
                    if token == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    expression.append(token)
                    index += 1
                bits = expand(expression)
                if len(bits) == 1:
                    connections[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            index += 1
        instances[name] = (master, connections)
    return ports, instances


def clean(name):
    return name[1:] if name.startswith("\\") else name


# Turn a connection into its bits, most significant first
def expand(expression):
    bits = []
    index = 0
    while index < len(expression):
        token = expression[index]
        if token in "{},":
            index += 1
            continue
        if index + 1 < len(expression) and expression[index + 1].startswith("["):
            bits.append(f"{clean(token)}{expression[index + 1]}")
            index += 2
            continue
        if re.match(r"\d+'", token):
            fail(f"constant {token} in a connection")
        bits.append(clean(token))
        index += 1
    return bits


# Escape a netlist name as the layout database spells it
def layout_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(name):
    return "{" + name + "}"


def read_register_record(path):
    record = {}
    with open(path) as file:
        for line in file:
            if line.startswith("#") or not line.strip():
                continue
            source, fate, instance, pin, polarity = line.rstrip("\n").split("\t")[:5]
            record[source] = (fate, instance, pin, polarity)
    return record


def main():
    parser = argparse.ArgumentParser(description="Copy the fan-in cones of changed registers into layout edits")
    parser.add_argument("--netlist", required=True, help="new synthesized netlist")
    parser.add_argument("--registers", required=True, help="file of the changed registers' RTL names")
    parser.add_argument("--record", required=True, help="register record of the new synthesis")
    parser.add_argument("--start-record", required=True, help="register record of the synthesis of the layout")
    parser.add_argument("--liberty", required=True, action="append", help="Liberty of the cells, pads or macros")
    parser.add_argument("--prefix", required=True, help="start of the names of new cells and nets")
    parser.add_argument("--out", required=True, help="Tcl file of edits")
    args = parser.parse_args()

    # Hold the registers to those of the layout
    # The layout keeps its scan chains, so every register must come out of the new
    # synthesis under the same instance, pin and polarity.
    record = read_register_record(args.record)
    start_record = read_register_record(args.start_record)
    if record != start_record:
        added = sorted(set(record) - set(start_record))
        dropped = sorted(set(start_record) - set(record))
        changed = sorted(name for name in set(record) & set(start_record) if record[name] != start_record[name])
        fail(f"registers differ from the layout's: {len(added)} added, {len(dropped)} dropped, "
             f"{len(changed)} changed (first: {(added + dropped + changed)[0]})")
    print(f"eco cone: {len(record)} registers, each as in the layout")

    with open(args.registers) as file:
        targets = [line.split("#")[0].strip() for line in file]
    targets = [name for name in targets if name]
    if not targets:
        fail(f"{args.registers} names no register")

    cells = {}
    for path in args.liberty:
        cells.update(read_liberty(path))
    ports, instances = read_netlist(args.netlist)
    print(f"eco cone: {len(instances)} instances and {len(ports)} port bits in {args.netlist}")

    # Find the driver of every net
    drivers = {}
    for name, (master, connections) in instances.items():
        if master not in cells:
            fail(f"no Liberty has {master}, the master of {name}")
        for pin, net in connections.items():
            if re.sub(r"\[\d+\]$", "", pin) in cells[master]["outputs"]:
                drivers.setdefault(net, []).append((name, pin))
    for port, direction in ports.items():
        if direction == "input":
            drivers.setdefault(port, []).append((None, port))

    def is_gate(name):
        master = instances[name][0]
        return not cells[master]["sequential"] and master.startswith("sg13g2_") \
            and not master.startswith("sg13g2_IOPad")

    # Walk back from each D input to register outputs, ports and macro pins
    cone = []
    seen = set()
    boundary = {}
    roots = []
    for target in targets:
        if target not in record:
            fail(f"{target} is not a register of the new synthesis")
        fate, instance, pin, polarity = record[target]
        if instance not in instances:
            fail(f"{instance} not found in {args.netlist}")
        d_net = instances[instance][1].get("D")
        if d_net is None:
            fail(f"{instance} has no D input")
        roots.append((instance, d_net))
        queue = [d_net]
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            sources = drivers.get(net, [])
            if len(sources) != 1:
                fail(f"net {net} has {len(sources)} drivers")
            name, pin = sources[0]
            if name is None or not is_gate(name):
                boundary[net] = (name, pin)
                continue
            cone.append(name)
            master, connections = instances[name]
            for input_pin in sorted(cells[master]["inputs"]):
                if input_pin in connections:
                    queue.append(connections[input_pin])

    cone = sorted(set(cone), key=lambda name: (instances[name][0], name))
    kinds = Counter("port" if name is None else ("register" if cells[instances[name][0]]["sequential"] else "macro or pad")
                    for name, _ in boundary.values())
    print(f"eco cone: {len(cone)} gates behind {len(targets)} registers, "
          f"{len(boundary)} boundary nets ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})")
    for master, count in sorted(Counter(instances[name][0] for name in cone).items()):
        print(f"eco cone:   {count:4d} {master}")

    # Name the copies
    def cell_name(name):
        return f"{args.prefix}_cell_{re.sub(r'[^A-Za-z0-9]+', '_', name).strip('_')}"

    def net_name(net):
        return f"{args.prefix}_net_{re.sub(r'[^A-Za-z0-9]+', '_', net).strip('_')}"

    def source(net):
        if net in boundary:
            name, pin = boundary[net]
            if name is None:
                return f"port {tcl_word(net)}"
            return f"pin {tcl_word(layout_name(name))} {tcl_word(pin)}"
        return f"net {net_name(net)}"

    # Write the edits
    # The registers and the cones' sources come first, for the timing reports. The
    # edits run when the layout calls apply_edits.
    lines = [f"# {args.prefix}: fan-in cones of {len(targets)} registers", ""]
    lines.append("set eco_registers {")
    for instance, _ in roots:
        lines.append(f"  {tcl_word(layout_name(instance))}")
    lines.append("}")
    lines.append("set eco_sources {")
    for net in sorted(boundary):
        lines.append(f"  {{{source(net)}}}")
    lines.append("}")
    lines.append("")
    lines.append("proc apply_edits {} {")
    lines.append(f"  # Make {len(cone)} cells and their output nets")
    for name in cone:
        master, connections = instances[name]
        lines.append(f"  eco_cell {cell_name(name)} {master}")
        for pin in sorted(cells[master]["outputs"]):
            if pin in connections:
                lines.append(f"  eco_output {cell_name(name)} {pin} {net_name(connections[pin])}")
    lines.append("")
    lines.append("  # Wire their inputs")
    for name in cone:
        master, connections = instances[name]
        for pin in sorted(cells[master]["inputs"]):
            if pin in connections:
                lines.append(f"  eco_input {cell_name(name)} {pin} {source(connections[pin])}")
    lines.append("")
    lines.append("  # Move the registers' D inputs to the new cones")
    for instance, d_net in roots:
        lines.append(f"  eco_register {tcl_word(layout_name(instance))} D {source(d_net)}")
    lines.append("}")
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"eco cone: wrote {args.out}")


if __name__ == "__main__":
    sys.exit(main())
