#!/usr/bin/env python3
"""Port slacks of the routed top with the sign-off and the stand-alone constraints, compared."""

import argparse
import math
import sys
from pathlib import Path

LIMIT_PS = 1.0


def read_ports(path):
    ports = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4 or fields[1] not in ("input", "output", "inout", "power", "ground"):
            raise ValueError(f"{path}:{number}: unparsed line {line!r}")
        try:
            slacks = [math.inf if value == "INF" else float(value) for value in fields[2:]]
        except ValueError:
            raise ValueError(f"{path}:{number}: unparsed slack in {line!r}") from None
        if fields[1] in ("input", "output", "inout"):
            ports[fields[0]] = (fields[1], *slacks)
    if not ports:
        raise ValueError(f"{path}: no ports")
    return ports


def compare(session, signoff, standalone, faults):
    worst = {"setup": (0.0, ""), "hold": (0.0, "")}
    counted = {"setup": 0, "hold": 0}
    for port in sorted(set(signoff) | set(standalone)):
        if port not in standalone or port not in signoff:
            faults.append(f"{session}: {port} missing with the {'stand-alone' if port not in standalone else 'sign-off'} constraints")
            continue
        for index, check in ((1, "setup"), (2, "hold")):
            first, second = signoff[port][index], standalone[port][index]
            if math.isinf(first) or math.isinf(second):
                if first != second:
                    faults.append(f"{session}: {port} {check} is {first} with sign-off and {second} stand-alone")
                continue
            counted[check] += 1
            difference = second - first
            if abs(difference) > abs(worst[check][0]):
                worst[check] = (difference, port)
            if abs(difference) > LIMIT_PS:
                faults.append(f"{session}: {port} {check} slack {first:.3f} with sign-off, {second:.3f} stand-alone "
                              f"({difference:+.3f} ps)")
    return worst, counted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", type=Path, required=True, help="sessions with the sign-off constraints")
    parser.add_argument("--standalone", type=Path, required=True, help="sessions with the stand-alone constraints")
    parser.add_argument("--sessions", nargs="+", required=True, help="MODE_CORNER of each session")
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    faults = []
    lines = [f"{'session':10} {'ports':>6} {'setup ends':>10} {'worst setup difference':>32} "
             f"{'hold ends':>9} {'worst hold difference':>32}"]
    for session in args.sessions:
        try:
            signoff = read_ports(args.signoff / session / "ports.tsv")
            standalone = read_ports(args.standalone / session / "ports.tsv")
        except (OSError, ValueError) as error:
            faults.append(f"{session}: {error}")
            continue
        worst, counted = compare(session, signoff, standalone, faults)
        lines.append(f"{session:10} {len(signoff):6} {counted['setup']:10} "
                     f"{worst['setup'][0]:+9.3f} ps {worst['setup'][1]:>19} {counted['hold']:9} "
                     f"{worst['hold'][0]:+9.3f} ps {worst['hold'][1]:>19}")
    lines += faults
    lines.append(f"handoff slack: {len(args.sessions)} sessions, {len(faults)} faults over {LIMIT_PS} ps or unread")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:len(args.sessions) + 1] + faults[:20] + lines[-1:]))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
