#!/usr/bin/env python3
"""Copy of the 2.2 edited netlist with one fault in the new logic, for the equivalence case."""

import argparse
import re

# fault: gate of the edit report, pin to move, pin whose net it takes
FAULTS = {
    "read-term-reset": ("read_data", "B1", "B2"),
    "clear-data": ("keep", "A2", "B1"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--fault", choices=sorted(FAULTS), required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--edit-report", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    gate, pin, source = FAULTS[args.fault]
    gates = dict(re.findall(r"^gate (\S+) (\S+)$", open(args.edit_report).read(), re.M))
    instance = gates[gate]
    text = open(args.netlist).read()
    match = re.search(rf"^ \S+ {re.escape(instance)} \((.*?)\);$", text, re.M | re.S)
    if not match:
        raise SystemExit(f"fault: {instance} not found in {args.netlist}")
    pins = dict(re.findall(r"\.(\w+)\(([^)]*)\)", match.group(1)))
    body = re.sub(rf"\.{pin}\([^)]*\)", f".{pin}({pins[source]})", match.group(1))
    with open(args.out, "w") as out:
        out.write(text[:match.start(1)] + body + text[match.end(1):])
    print(f"fault: {args.fault}, {instance}/{pin} on {pins[source]} in {args.out}")


if __name__ == "__main__":
    main()
