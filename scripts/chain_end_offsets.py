#!/usr/bin/env python3
"""Chain-end offset table of the sign-off configuration."""

import argparse
import sys
import tomllib
from pathlib import Path

from check_floorplan import name_matches, read_chains, register_name

BEGIN = "# begin generated chain-end offsets"
END = "# end generated chain-end offsets"
REASON = ("the chain heads and tails shift in from the tester's inputs at 30 ns and out to its strobe at "
          "36 ns of the 40 ns shift cycle, while their groups are clocked up to three stagger steps after "
          "clk; slack holds each of them to those tester times.")


class Failure(Exception):
    pass


def split_config(text):
    """Part the configuration into the text before the table, the table and the text after it."""
    lines = text.splitlines(keepends=True)
    begins = [n for n, line in enumerate(lines) if line.rstrip() == BEGIN]
    ends = [n for n, line in enumerate(lines) if line.rstrip() == END]
    if len(begins) != 1 or len(ends) != 1 or ends[0] < begins[0]:
        raise Failure(f"expected one '{BEGIN}' line and one '{END}' line after it, "
                      f"found {len(begins)} and {len(ends)}")
    return "".join(lines[:begins[0] + 1]), "".join(lines[begins[0] + 1:ends[0]]), "".join(lines[ends[0]:])


def chain_ends(chains):
    if not chains:
        raise Failure("the chain listing holds no chain")
    ends = set()
    for number, chain in sorted(chains.items()):
        if not chain["flops"]:
            raise Failure(f"chain {number} lists no flop")
        if chain["length"] != len(chain["flops"]):
            raise Failure(f"chain {number} lists {len(chain['flops'])} flops, not {chain['length']}")
        ends.add(register_name(chain["flops"][0][1]))
        ends.add(register_name(chain["flops"][-1][1]))
    return ends


def format_table(names):
    if not names:
        return ""
    quoted = [f'"{name}"' for name in names]
    rows = [", ".join(quoted[k:k + 2]) for k in range(0, len(quoted), 2)]
    body = ",\n        ".join(rows)
    return f'[[timing.offset]]\nname = [{body}]\nreason = "{REASON}"\n'


def main():
    parser = argparse.ArgumentParser(description="Write the chain heads and tails of a stitch into the offset table.")
    parser.add_argument("--chains", default="build/flow/scan_chains.txt")
    parser.add_argument("--signoff", default="signoff/flatiron_vtm.toml")
    args = parser.parse_args()

    try:
        chains_path = Path(args.chains)
        config_path = Path(args.signoff)
        for path in (chains_path, config_path):
            if not path.is_file():
                raise Failure(f"{path} not found")
        print(f"Reading {chains_path}")
        ends = chain_ends(read_chains(chains_path))
        print(f"{len(ends)} chain heads and tails")

        # Leave out the ends that another offset table names
        head, old_table, tail = split_config(config_path.read_text())
        others = tomllib.loads(head + tail).get("timing", {}).get("offset", [])
        patterns = [pattern for table in others for pattern in table.get("name", [])]
        covered = sorted(end for end in ends if any(name_matches(p, end[:-1]) for p in patterns))
        names = sorted(ends - set(covered))
        print(f"{len(covered)} named by another offset table, {len(names)} for the chain-end table")

        # Write the configuration back, checked that it still reads
        table = format_table(names)
        text = head + table + tail
        tomllib.loads(text)
        if table == old_table:
            print(f"{config_path}: chain-end table unchanged")
            return
        old_names = set()
        if old_table.strip():
            old_names = {n for t in tomllib.loads(old_table).get("timing", {}).get("offset", []) for n in t["name"]}
        part = config_path.with_name(config_path.name + ".part")
        part.write_text(text)
        part.replace(config_path)
        print(f"{config_path}: chain-end table rewritten, {len(set(names) - old_names)} names added, "
              f"{len(old_names - set(names))} removed")
    except (Failure, tomllib.TOMLDecodeError, ValueError, KeyError, IndexError) as failure:
        print(f"FAIL chain-end offsets: {failure}")
        sys.exit(1)


if __name__ == "__main__":
    main()
