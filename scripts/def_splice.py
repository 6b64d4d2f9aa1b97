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


def wiring(text):
    """Each wire and via of a net's routing, one item each."""
    if "+ ROUTED" not in text:
        return []
    routing = text.split("+ ROUTED", 1)[1]
    return [" ".join(item.split()) for item in re.split(r"\bNEW\b", routing.rstrip().rstrip(";"))]


def layer_widths(lef):
    """Default wire width of each routing layer, in the DEF's units (1000 a micron)."""
    widths = {}
    layer = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["WIDTH"] and layer and layer not in widths:
            widths[layer] = round(float(words[1]) * 1000)
        elif words[:1] == ["END"]:
            layer = None
    return widths


def shapes(items, widths):
    """Rectangles by layer of wires and patches; vias as they are written."""
    rects, vias = {}, set()
    for item in items:
        wire = re.fullmatch(r"(\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", item)
        patch = re.fullmatch(r"(\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", item)
        if wire:
            layer, x1, y1, x2, y2 = wire.groups()
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            half = widths[layer] // 2
            rect = (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
        elif patch:
            layer, x, y, left, bottom, right, top = patch.groups()
            x, y = int(x), int(y)
            rect = (x + int(left), y + int(bottom), x + int(right), y + int(top))
        else:
            vias.add(item)
            continue
        rects.setdefault(layer, []).append(rect)
    return rects, vias


def subtract(rect, cut):
    left, bottom, right, top = rect
    cut_left, cut_bottom, cut_right, cut_top = cut
    if cut_left >= right or cut_right <= left or cut_bottom >= top or cut_top <= bottom:
        return [rect]
    pieces = []
    if cut_left > left:
        pieces.append((left, bottom, cut_left, top))
    if cut_right < right:
        pieces.append((cut_right, bottom, right, top))
    middle_left, middle_right = max(left, cut_left), min(right, cut_right)
    if cut_bottom > bottom:
        pieces.append((middle_left, bottom, middle_right, cut_bottom))
    if cut_top < top:
        pieces.append((middle_left, cut_top, middle_right, top))
    return pieces


def uncovered(old, new, widths):
    """Items of the old wiring whose metal the new wiring does not hold: a via
    missing, or a wire or patch not covered by the new wires and patches of
    its layer. The router may split a wire where a branch joins it."""
    new_rects, new_vias = shapes(new, widths)
    missing = []
    for item in old:
        if item in new_vias:
            continue
        rects, vias = shapes([item], widths)
        if vias:
            missing.append(item)
            continue
        (layer, [rect]), = rects.items()
        left = [rect]
        for cut in new_rects.get(layer, []):
            left = [piece for part in left for piece in subtract(part, cut)]
        if left:
            missing.append(item)
    return sorted(missing)


def connections(text):
    return re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF, for the wires' widths")
    args = parser.parse_args()

    patched = open(args.patched).read().splitlines(keepends=True)
    routed = open(args.routed).read().splitlines(keepends=True)
    names = [name for name in open(args.nets).read().split() if name]
    widths = layer_widths(args.lef)

    vias = [lines[slice(*sections(lines, "VIAS", path))] for lines, path in ((patched, args.patched), (routed, args.routed))]
    if vias[0] != vias[1]:
        raise SystemExit("def_splice: the router's session defined vias of its own")

    patched_start, patched_end = sections(patched, "NETS", args.patched)
    routed_start, routed_end = sections(routed, "NETS", args.routed)
    patched_nets, _ = net_entries(patched, patched_start, patched_end)
    routed_nets, _ = net_entries(routed, routed_start, routed_end)

    replacements = {}
    kept = 0
    patches = 0
    for name in names:
        for nets, path in ((patched_nets, args.patched), (routed_nets, args.routed)):
            if name not in nets:
                raise SystemExit(f"def_splice: net {name} is missing from {path}")
        old = "".join(patched[slice(*patched_nets[name])])
        new = "".join(routed[slice(*routed_nets[name])])
        if sorted(connections(old)) != sorted(connections(new)):
            raise SystemExit(f"def_splice: net {name} has other connections after routing")
        if "+ ROUTED" not in new:
            raise SystemExit(f"def_splice: net {name} was not routed")
        # A net that kept its wires for new branches must keep every one of
        # them, though the router may split a wire where a branch joins it.
        # Metal patches are the router's own, and it may drop one that a new
        # wire makes needless; the rules check of the layout follows.
        missing = uncovered([item for item in wiring(old) if " RECT " not in item], wiring(new), widths)
        patches += len(uncovered([item for item in wiring(old) if " RECT " in item], wiring(new), widths))
        if missing:
            raise SystemExit(f"def_splice: net {name} lost {len(missing)} of its wires in routing, "
                             f"such as {sorted(missing)[0]}")
        if "+ ROUTED" in old:
            kept += 1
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
    print(f"def_splice: {len(replacements)} nets routed into {args.out}, {kept} of them on their own earlier wires "
          f"({patches} metal patches of those dropped)")


if __name__ == "__main__":
    sys.exit(main())
