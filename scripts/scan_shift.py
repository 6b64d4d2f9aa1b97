#!/usr/bin/env python3
"""Reads the scan shift bench's log and holds each chain to the stitcher's count."""

import argparse
import re
import sys

CHAINS = 4
STITCHED = re.compile(r"^[Ss]can: (?:top )?chain (\d+) holds (\d+) flops$")
# Spare scan flops (spare_N_scan) stay off the chains until an ECO stitches one in.
SCAN_FLOP = re.compile(r"^\s*SDFH\w+\s+(?!spare_\d+_)\S+\s*\(")
CHAIN = re.compile(r"^scan_shift: chain (\d+) length (\d+) checked (\d+) mismatches (\d+) unknown (\d+)$")
MISMATCH = re.compile(r"^scan_shift: mismatch chain \d+ edge \d+ read [01xz] expected [01]$")
SUMMARY = re.compile(r"^scan_shift: edges (\d+) pattern (\d+)$")


def stitched_lengths(log, problems):
    lengths = {}
    with open(log) as source:
        for line in source:
            match = STITCHED.match(line.strip())
            if match:
                chain, flops = int(match.group(1)), int(match.group(2))
                if chain in lengths:
                    problems.append(f"{log}: chain {chain} reported twice")
                lengths[chain] = flops
    if sorted(lengths) != list(range(CHAINS)):
        problems.append(f"{log}: stitcher reported chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return lengths


def scan_flops(netlist):
    with open(netlist) as source:
        return sum(1 for line in source if SCAN_FLOP.match(line))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--log", required=True, help="log of the scan shift bench")
    parser.add_argument("--part", action="append", required=True, metavar="NETLIST:LOG",
                        help="a netlist on the chains and the log of its stitching, once for each instance")
    args = parser.parse_args()
    problems = []

    # Expected lengths, each part's chain i after the one before
    expected = [0] * CHAINS
    for part in args.part:
        netlist, log = part.split(":", 1)
        lengths = stitched_lengths(log, problems)
        flops = scan_flops(netlist)
        if flops != sum(lengths.values()):
            problems.append(f"{netlist}: {flops} scan flops, stitcher placed {sum(lengths.values())} on chains")
        for chain, length in lengths.items():
            if chain < CHAINS:
                expected[chain] += length

    # What the bench read
    measured = {}
    pattern = None
    with open(args.log) as log:
        for line in log:
            line = line.rstrip("\n")
            if not line.startswith("scan_shift:"):
                continue
            chain = CHAIN.match(line)
            summary = SUMMARY.match(line)
            if chain:
                measured[int(chain.group(1))] = [int(word) for word in chain.groups()[1:]]
            elif summary:
                pattern = int(summary.group(2))
            elif MISMATCH.match(line):
                print(line)
            else:
                problems.append(f"unparsed line: {line}")
    if pattern is None:
        problems.append("no summary line: the bench did not finish")
    if sorted(measured) != list(range(CHAINS)):
        problems.append(f"bench reported chains {sorted(measured)}, not 0 to {CHAINS - 1}")

    print(f"{'chain':>5}  {'stitched':>8}  {'shifted':>7}  {'inverting':>9}  {'checked':>7}  {'mismatches':>10}  {'unknown':>7}")
    for chain in range(CHAINS):
        if chain not in measured:
            continue
        length, checked, mismatches, unknown = measured[chain]
        print(f"{chain:>5}  {expected[chain]:>8}  {length:>7}  {'yes' if length % 2 else 'no':>9}  "
              f"{checked:>7}  {mismatches:>10}  {unknown:>7}")
        if length == 0:
            problems.append(f"chain {chain}: scan_out never known, the chain is open")
        elif length != expected[chain]:
            problems.append(f"chain {chain}: {length} flops shifted, {expected[chain]} stitched")
        if pattern is not None and checked != pattern:
            problems.append(f"chain {chain}: {checked} of {pattern} bits checked")
        if mismatches or unknown:
            problems.append(f"chain {chain}: {mismatches} wrong and {unknown} unknown bits")

    for problem in problems:
        print(problem)
    print(f"{args.level}: scan shift {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
