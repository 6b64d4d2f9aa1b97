#!/usr/bin/env python3
"""Current into each M9 supply bundle of the top, from sign-off's IR analysis."""

import argparse
import csv
import sys
from collections import defaultdict
from pathlib import Path


def bundle_currents(path, pitch):
    """Current of each bundle, in mA by bundle centre, summed over the vias from M8 to M9."""
    currents = defaultdict(float)
    vias = 0
    with open(path, newline="") as table:
        for row in csv.DictReader(table):
            layers = {row["Node0 Layer"], row["Node1 Layer"]}
            if layers != {"M8", "M9"}:
                continue
            x = float(row["Node0 X location"])
            currents[x] += abs(float(row["Current"])) * 1000.0
            vias += 1
    if not vias:
        raise ValueError(f"{path}: no via from M8 to M9")

    # Vias of one bundle lie within its patch, and bundles of a net a pitch apart
    bundles = []
    for x in sorted(currents):
        if bundles and x - bundles[-1][-1][0] < pitch / 4:
            bundles[-1].append((x, currents[x]))
        else:
            bundles.append([(x, currents[x])])
    return [((group[0][0] + group[-1][0]) / 2, sum(current for _, current in group)) for group in bundles]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", type=Path, required=True, help="the top's sign-off ir folder, with NET.current.csv")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of each net, um")
    args = parser.parse_args()
    try:
        for net in ("VDD", "VSS"):
            bundles = bundle_currents(args.ir / f"{net}.current.csv", args.pitch)
            total = sum(current for _, current in bundles)
            print(f"{net}: {len(bundles)} bundles, {total:.1f} mA, {total / len(bundles):.1f} mA a bundle on average")
            for centre, current in bundles:
                print(f"  centre {centre:8.2f} um  {current:6.1f} mA")
    except (OSError, ValueError, KeyError) as error:
        print(f"bundle_currents: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
