#!/usr/bin/env python3
"""Scan chain probes for the shift simulation."""

import argparse
import re
import sys
from pathlib import Path

CHAINS = 8
SCAN_IN = "u_pad_rx_data_{}/p2c"
SCAN_OUT = "u_core.u_tx_bus_if.u_scan_mux_{}/A1"


class ChainError(Exception):
    pass


def read_chains(path):
    chains = {}
    flops = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "chain" and len(fields) == 5:
            chain = int(fields[1])
            chains[chain] = {"scan_in": fields[2], "scan_out": fields[3], "length": int(fields[4])}
            flops[chain] = []
        elif fields[0] == "flop" and len(fields) == 5:
            chain, position, group = int(fields[1]), int(fields[2]), int(fields[3])
            if chain not in flops:
                raise ChainError(f"line {number}: flop of chain {chain} before its chain line")
            if position != len(flops[chain]):
                raise ChainError(f"line {number}: chain {chain} position {position} out of order")
            flops[chain].append((fields[4], group))
        else:
            raise ChainError(f"line {number}: not a chain or flop line")
    return chains, flops


def check_chains(chains, flops):
    if sorted(chains) != list(range(CHAINS)):
        raise ChainError(f"chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    seen = {}
    for chain, info in sorted(chains.items()):
        if info["scan_in"] != SCAN_IN.format(chain):
            raise ChainError(f"chain {chain} starts at {info['scan_in']}, not {SCAN_IN.format(chain)}")
        if info["scan_out"] != SCAN_OUT.format(chain):
            raise ChainError(f"chain {chain} ends at {info['scan_out']}, not {SCAN_OUT.format(chain)}")
        if info["length"] != len(flops[chain]):
            raise ChainError(f"chain {chain} gives length {info['length']} and lists {len(flops[chain])} flops")
        for position, (name, _) in enumerate(flops[chain]):
            if name in seen:
                raise ChainError(f"{name} is in chain {seen[name][0]} and chain {chain}")
            seen[name] = (chain, position)


def swap(flops, first, second):
    (chain_a, pos_a), (chain_b, pos_b) = first, second
    flops[chain_a][pos_a], flops[chain_b][pos_b] = flops[chain_b][pos_b], flops[chain_a][pos_a]


def verilog_name(name):
    # The layout escapes brackets in instance names, the netlist writes them plain
    return "\\" + re.sub(r"\\(.)", r"\1", name) + " "


def write_probes(chains, flops, dut, clocks, path):
    lengths = [chains[chain]["length"] for chain in range(CHAINS)]
    lines = [
        "// Scan chain probes, generated from the chain listing",
        "",
        f"localparam int SCAN_CHAINS = {CHAINS};",
        f"localparam int SCAN_MAX_LENGTH = {max(lengths)};",
        "localparam int SCAN_LENGTH [SCAN_CHAINS] = '{" + ", ".join(map(str, lengths)) + "};",
        "",
        "wire scan_q [SCAN_CHAINS][SCAN_MAX_LENGTH];",
        "wire scan_d [SCAN_CHAINS][SCAN_MAX_LENGTH];",
        *(["wire scan_clk [SCAN_CHAINS][SCAN_MAX_LENGTH];"] if clocks else []),
        "string scan_name [SCAN_CHAINS][SCAN_MAX_LENGTH];",
        "int scan_group [SCAN_CHAINS][SCAN_MAX_LENGTH];",
        "",
    ]
    for chain in range(CHAINS):
        for position, (name, _) in enumerate(flops[chain]):
            cell = f"{dut}.{verilog_name(name)}"
            lines.append(f"assign scan_q[{chain}][{position}] = {cell}.Q;")
            lines.append(f"assign scan_d[{chain}][{position}] = {cell}.D;")
            if clocks:
                lines.append(f"assign scan_clk[{chain}][{position}] = {cell}.CLK;")
    lines.append("")
    lines.append("initial begin")
    for chain in range(CHAINS):
        for position, (name, group) in enumerate(flops[chain]):
            plain = re.sub(r"\\(.)", r"\1", name)
            lines.append(f'    scan_name[{chain}][{position}] = "{plain}";')
            lines.append(f"    scan_group[{chain}][{position}] = {group};")
    lines.append("end")
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


def place(text):
    chain, position = text.split(":")
    return int(chain), int(position)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain listing of the layout")
    parser.add_argument("--out", required=True, help="include file for the bench")
    parser.add_argument("--dut", default="dut", help="instance path of the chip in the bench")
    parser.add_argument("--clocks", action="store_true", help="also probe each flop's clock pin")
    parser.add_argument("--swap", nargs=2, type=place, metavar="CHAIN:POS",
                        help="exchange two flops of the listing, to show that the bench sees it")
    args = parser.parse_args()

    try:
        chains, flops = read_chains(args.chains)
        check_chains(chains, flops)
        if args.swap:
            swap(flops, *args.swap)
            print(f"scan probes: chain:position {args.swap[0]} and {args.swap[1]} exchanged")
        write_probes(chains, flops, args.dut, args.clocks, args.out)
    except ChainError as error:
        print(f"scan probes: {args.chains}: {error}", file=sys.stderr)
        return 1
    total = sum(chain["length"] for chain in chains.values())
    lengths = ", ".join(str(chains[chain]["length"]) for chain in range(CHAINS))
    print(f"scan probes: {total} flops in {CHAINS} chains of {lengths}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
