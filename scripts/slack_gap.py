#!/usr/bin/env python3
"""Setup slack of the flow's timing against sign-off's, endpoint by endpoint."""

import argparse
import statistics
import sys
from pathlib import Path


def read_flow(path):
    slacks = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        try:
            slacks[fields[0]] = float(fields[1])
        except (ValueError, IndexError):
            sys.exit(f"{path}:{number}: unparsed line")
    return slacks


def read_signoff(path, side, check):
    """Read the worst slack of each endpoint from sign-off's table of one mode and corner."""
    slacks = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != side or fields[2] != check:
            continue
        try:
            endpoint, slack = fields[5], float(fields[4])
        except (ValueError, IndexError):
            sys.exit(f"{path}:{number}: unparsed slack line")
        slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    return slacks


def main():
    parser = argparse.ArgumentParser(description="Compare the flow's endpoint slacks with sign-off's.")
    parser.add_argument("flow", help="endpoint table of the flow's timing")
    parser.add_argument("signoff", help="sign-off's timing table of the same mode and corner")
    parser.add_argument("--worst", type=int, default=200)
    parser.add_argument("--side", default="max", choices=["max", "min"])
    args = parser.parse_args()

    flow = read_flow(args.flow)
    signoff = read_signoff(args.signoff, args.side, "setup" if args.side == "max" else "hold")
    if not flow or not signoff:
        sys.exit("an input holds no endpoints")
    worst = sorted(signoff, key=signoff.get)[:args.worst]
    missing = [endpoint for endpoint in worst if endpoint not in flow]
    if missing:
        sys.exit(f"{len(missing)} of sign-off's worst endpoints are not in the flow's table, such as {missing[0]}")
    gaps = sorted(flow[endpoint] - signoff[endpoint] for endpoint in worst)
    kindest = max(worst, key=lambda endpoint: flow[endpoint] - signoff[endpoint])
    print(f"worst {len(worst)} endpoints of sign-off, {signoff[worst[0]]:.3f} to {signoff[worst[-1]]:.3f} ns")
    print(f"flow less sign-off: mean {statistics.mean(gaps):+.3f} ns, median {statistics.median(gaps):+.3f}, "
          f"95th percentile {gaps[int(0.95 * len(gaps)) - 1]:+.3f}, largest {gaps[-1]:+.3f}, smallest {gaps[0]:+.3f}")
    print(f"kindest endpoint {kindest}: flow {flow[kindest]:+.3f} ns, sign-off {signoff[kindest]:+.3f} ns")


if __name__ == "__main__":
    main()
