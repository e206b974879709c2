#!/usr/bin/env python3
"""Tie one cell pin in a netlist copy."""

import argparse
import re
import sys
from pathlib import Path


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def flop_at(chains, chain, position):
    for line in Path(chains).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "flop" and int(fields[1]) == chain and int(fields[2]) == position:
            return plain(fields[4])
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist to copy")
    parser.add_argument("--out", required=True, help="netlist copy to write")
    parser.add_argument("--cell", help="instance name of the cell, or of a register without its flop suffix")
    parser.add_argument("--chains", help="chain listing, to name the cell by its chain place")
    parser.add_argument("--chain-flop", metavar="CHAIN:POS", help="the flop at this chain place")
    parser.add_argument("--pin", required=True, help="pin to tie")
    parser.add_argument("--value", required=True, choices=["0", "1", "x"])
    args = parser.parse_args()

    name = plain(args.cell) if args.cell else None
    if args.chain_flop:
        chain, position = (int(part) for part in args.chain_flop.split(":"))
        name = flop_at(args.chains, chain, position)
    if name is None:
        print("netlist tie: no cell named", file=sys.stderr)
        return 1

    # Find the instance and its pin connection
    text = Path(args.netlist).read_text()
    match = re.search(r"(?m)^\s*\w+\s+" + re.escape("\\" + name + " ") + r"\s*\(", text)
    if match is None:
        match = re.search(r"(?m)^\s*\w+\s+" + re.escape(name) + r"\s*\(", text)
    # Name a register's flop without the suffix that synthesis gives it
    if match is None:
        match = re.search(r"(?m)^\s*\w+\s+" + re.escape("\\" + name + "$_") + r"\S*\s*\(", text)
    if match is None:
        print(f"netlist tie: no instance {name} in {args.netlist}", file=sys.stderr)
        return 1
    end = text.find(";", match.end())
    cell = text[match.start():end]
    tied = re.sub(r"\." + args.pin + r"\([^()]*\)", f".{args.pin}(1'b{args.value})", cell)
    if tied == cell:
        print(f"netlist tie: {name} has no pin {args.pin}", file=sys.stderr)
        return 1

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text[:match.start()] + tied + text[end:])
    print(f"netlist tie: {name}/{args.pin} tied to {args.value} in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
