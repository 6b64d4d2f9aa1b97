#!/usr/bin/env python3
"""Put the wiring of a metal-only ECO's changed nets into its patched DEF.

The router's session holds every other net as special wiring, so only the
changed nets are taken from its DEF. Each must keep its connections and have
wires; the vias defined in both files must be the same.
"""

import argparse
import re
import sys


def sections(lines, name, path):
    starts = [i for i, line in enumerate(lines) if line.startswith(f"{name} ")]
    if not starts:
        raise SystemExit(f"def_splice: {path} has no {name} section")
    ends = [i for i in range(starts[0], len(lines)) if lines[i].startswith(f"END {name}")]
    if not ends:
        raise SystemExit(f"def_splice: {path} ends inside its {name} section")
    return starts[0], ends[0]


def net_entries(lines, start, end):
    entries = {}
    order = []
    i = start + 1
    while i < end:
        match = re.match(r"\s*- (\S+)", lines[i])
        if not match:
            raise SystemExit(f"def_splice: line {i + 1} is not a net: {lines[i][:60]}")
        first = i
        while not lines[i].rstrip().endswith(";"):
            i += 1
        entries[match.group(1)] = (first, i + 1)
        order.append(match.group(1))
        i += 1
    return entries, order


def connections(text):
    return re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patched = open(args.patched).read().splitlines(keepends=True)
    routed = open(args.routed).read().splitlines(keepends=True)
    names = [name for name in open(args.nets).read().split() if name]

    vias = [lines[slice(*sections(lines, "VIAS", path))] for lines, path in ((patched, args.patched), (routed, args.routed))]
    if vias[0] != vias[1]:
        raise SystemExit("def_splice: the router's session defined vias of its own")

    patched_start, patched_end = sections(patched, "NETS", args.patched)
    routed_start, routed_end = sections(routed, "NETS", args.routed)
    patched_nets, _ = net_entries(patched, patched_start, patched_end)
    routed_nets, _ = net_entries(routed, routed_start, routed_end)

    replacements = {}
    for name in names:
        for nets, path in ((patched_nets, args.patched), (routed_nets, args.routed)):
            if name not in nets:
                raise SystemExit(f"def_splice: net {name} is missing from {path}")
        old = "".join(patched[slice(*patched_nets[name])])
        new = "".join(routed[slice(*routed_nets[name])])
        if sorted(connections(old)) != sorted(connections(new)):
            raise SystemExit(f"def_splice: net {name} has other connections after routing")
        if "+ ROUTED" in old:
            raise SystemExit(f"def_splice: net {name} still has wires in the patched DEF")
        if "+ ROUTED" not in new:
            raise SystemExit(f"def_splice: net {name} was not routed")
        replacements[patched_nets[name][0]] = (patched_nets[name][1], new)

    out = []
    i = 0
    while i < len(patched):
        if i in replacements:
            end, text = replacements[i]
            out.append(text)
            i = end
        else:
            out.append(patched[i])
            i += 1
    with open(args.out, "w") as file:
        file.write("".join(out))
    print(f"def_splice: {len(replacements)} nets routed into {args.out}")


if __name__ == "__main__":
    sys.exit(main())
