#!/usr/bin/env python3
"""Copies a placed netlist with one scan flop skipped on its chain."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(SDFH\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);", re.M | re.S)


def pin_net(connections, pin):
    found = re.search(rf"\.{pin}\(([^()]*)\)", connections)
    return found.group(1).strip() if found else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--flop", required=True, help="instance name, without the escape")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    flops = {match.group(2).lstrip("\\").rstrip(): match for match in INSTANCE.finditer(text)}
    if args.flop not in flops:
        sys.exit(f"skip_flop: no scan flop {args.flop} in {args.netlist}")
    target = flops[args.flop]
    scan_in = pin_net(target.group(3), "SI")
    before = [name for name, match in flops.items() if pin_net(match.group(3), "QN") == scan_in]
    if len(before) != 1:
        sys.exit(f"skip_flop: SI net {scan_in} of {args.flop} is driven by {len(before)} scan flops, not one")
    skipped = before[0]
    new_scan_in = pin_net(flops[skipped].group(3), "SI")

    # The flop's SI moves from the QN of the flop before it to that flop's own
    # SI, so the chain is one flop shorter than the stitcher reported.
    start, end = target.span(3)
    connections = re.sub(rf"\.SI\({re.escape(scan_in)}\)", f".SI({new_scan_in})", text[start:end])
    with open(args.out, "w") as out:
        out.write(text[:start] + connections + text[end:])
    print(f"skip_flop: {args.flop} SI from {scan_in} to {new_scan_in}, skipping {skipped}")


if __name__ == "__main__":
    main()
