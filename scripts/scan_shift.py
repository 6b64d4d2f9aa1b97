#!/usr/bin/env python3
"""Reads the scan shift bench's log and holds each chain to the stitcher's count."""

import argparse
import re
import sys

CHAINS = 4
STITCHED = re.compile(r"^[Ss]can: (?:top )?chain (\d+) holds (\d+) flops$")
INVERTS = re.compile(r"^[Ss]can: (?:top )?chain (\d+) inverts (\d+) times\b")
SCAN_FLOP = re.compile(r"^\s*SDFH\w+\s+(\\\S+ |\S+)\s*\((.*?)\);", re.M | re.S)
CLOCK = re.compile(r"\.CLK\(\s*([^()]*?)\s*\)")
SPARE = re.compile(r"spare_(\d+)_\w+")
CHAIN = re.compile(r"^scan_shift: chain (\d+) length (\d+) checked (\d+) mismatches (\d+) unknown (\d+)"
                   r"(?: inverted (\d+) direct (\d+))?$")
MISMATCH = re.compile(r"^scan_shift: mismatch chain \d+ edge \d+ read [01xz] expected [01]$")
SUMMARY = re.compile(r"^scan_shift: edges (\d+) pattern (\d+)$")


def stitched_lengths(log, problems):
    # Each chain's flops, and its inversions where the stitcher counted them
    lengths, inversions = {}, {}
    with open(log) as source:
        for line in source:
            held = STITCHED.match(line.strip())
            inverts = INVERTS.match(line.strip())
            if held:
                chain, flops = int(held.group(1)), int(held.group(2))
                if chain in lengths:
                    problems.append(f"{log}: chain {chain} reported twice")
                lengths[chain] = flops
            elif inverts:
                inversions[int(inverts.group(1))] = int(inverts.group(2))
    if sorted(lengths) != list(range(CHAINS)):
        problems.append(f"{log}: stitcher reported chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return lengths, inversions


def scan_flops(netlist):
    # Spare scan flops count once an ECO has put their clock pin on a clock,
    # off the group's tie net (spare_N_low).
    with open(netlist) as source:
        text = source.read()
    count = 0
    for instance in SCAN_FLOP.finditer(text):
        spare = SPARE.fullmatch(instance.group(1).strip().lstrip("\\"))
        clock = CLOCK.search(instance.group(2))
        if spare and clock and clock.group(1) == f"spare_{spare.group(1)}_low":
            continue
        count += 1
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--log", required=True, help="log of the scan shift bench")
    parser.add_argument("--part", action="append", required=True, metavar="NETLIST:LOG",
                        help="a netlist on the chains and the log of its stitching, once for each instance")
    args = parser.parse_args()
    problems = []

    # Expected lengths and inversions, each part's chain i after the one
    # before. Every scan flop inverts once (QN), unless the stitcher's log
    # counts the inversions of its part.
    expected = [0] * CHAINS
    flips = [0] * CHAINS
    for part in args.part:
        netlist, log = part.split(":", 1)
        lengths, inversions = stitched_lengths(log, problems)
        flops = scan_flops(netlist)
        if flops != sum(lengths.values()):
            problems.append(f"{netlist}: {flops} scan flops, stitcher placed {sum(lengths.values())} on chains")
        for chain, length in lengths.items():
            if chain < CHAINS:
                expected[chain] += length
                flips[chain] += inversions.get(chain, length)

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
                measured[int(chain.group(1))] = [None if word is None else int(word) for word in chain.groups()[1:]]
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

    # The bench counts the bits read as sent and as their complement. A log
    # without those counts gives the inversion that the length implies.
    print(f"{'chain':>5}  {'stitched':>8}  {'shifted':>7}  {'inverting':>9}  {'checked':>7}  {'mismatches':>10}  {'unknown':>7}")
    for chain in range(CHAINS):
        if chain not in measured:
            continue
        length, checked, mismatches, unknown, inverted, direct = measured[chain]
        if inverted is None:
            inverting = "yes" if length % 2 else "no"
        else:
            inverting = "yes" if checked and inverted == checked else "no" if checked and direct == checked else "mixed"
        stitched_inverting = "yes" if flips[chain] % 2 else "no"
        print(f"{chain:>5}  {expected[chain]:>8}  {length:>7}  {inverting:>9}  "
              f"{checked:>7}  {mismatches:>10}  {unknown:>7}")
        if length == 0:
            problems.append(f"chain {chain}: scan_out never known, the chain is open")
        elif length != expected[chain]:
            problems.append(f"chain {chain}: {length} flops shifted, {expected[chain]} stitched")
        elif inverting != stitched_inverting:
            problems.append(f"chain {chain}: inverting {inverting} as read, {stitched_inverting} as stitched")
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
