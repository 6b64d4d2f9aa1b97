#!/usr/bin/env python3
"""Hold the final layouts and sign-off reports to the design targets that sign-off does not measure."""

import argparse
import json
import os
import re
import sys
import tomllib
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import placed_box, read_def, read_lef  # noqa: E402

HOLD_AREA_PCT = 10
SLVT_CELLS_PCT = 35
IR_DROP_SUM_PCT = 3
RAILS = ("VDD", "VSS")


class Unreadable(Exception):
    pass


def line(level, item, figure, limit, passed, detail=""):
    print(f"{level:<18} {item:<40} {figure:>20}  {limit:<14} {'PASS' if passed else 'FAIL'}"
          + (f"  {detail}" if detail else ""))
    return passed


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read {path} ({error.strerror})")


def load_lefs(paths):
    masters = {}
    for path in paths:
        text = read_text(path)
        try:
            lef = read_lef([path])
        except (AttributeError, ValueError):
            raise Unreadable(f"a MACRO in {path} has no SIZE or CLASS that can be read")
        declared = re.findall(r"^MACRO (\S+)", text, re.M)
        if len(declared) != len(lef["masters"]):
            raise Unreadable(f"{path} declares {len(declared)} MACROs, of which {len(lef['masters'])} could be read")
        if not declared and not lef["layers"]:
            raise Unreadable(f"no MACRO or LAYER in {path}")
        masters.update(lef["masters"])
    return masters


def load_def(path):
    text = read_text(path)
    header = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    if not header or not re.search(r"^END COMPONENTS", text, re.M):
        raise Unreadable(f"no COMPONENTS section in {path}")
    if not re.search(r"^END DESIGN\s*$", text, re.M):
        raise Unreadable(f"{path} ends before END DESIGN")
    try:
        design = read_def(path)
    except (AttributeError, ValueError):
        raise Unreadable(f"cannot read the UNITS or DIEAREA of {path}")
    if len(design["components"]) != int(header.group(1)):
        raise Unreadable(f"{path} declares {header.group(1)} components, of which "
                         f"{len(design['components'])} could be read")
    name = re.search(r"^DESIGN (\S+) ;", text, re.M)
    design["name"] = name.group(1) if name else None
    return design


def check_cells(args):
    masters = load_lefs(args.lef)
    design = load_def(args.def_file)
    if design["name"] != args.level:
        raise Unreadable(f"{args.def_file} holds design {design['name']}, not {args.level}")
    unknown = sorted({component["master"] for component in design["components"].values()} - set(masters))
    if unknown:
        raise Unreadable(f"no LEF for {len(unknown)} masters of {args.def_file}, such as {unknown[0]}")

    # Standard cells only, and again without the unused spare cells. A spare
    # is used once an ECO has put a pin of it on a net other than its group's
    # tie net (spare_N_low), a spare flop once its clock pin is off that net.
    # Used spares are logic and stay in both counts.
    pin_nets = defaultdict(dict)
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            pin_nets[owner][pin] = net
    shares = {"": defaultdict(float), " without unused spares": defaultdict(float)}
    spares = used = 0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["kind"].startswith("BLOCK") or re.match(r"(TAPCELL|FILLER|DECAP)", component["master"]):
            continue
        width, height = master["size"]
        spare = name.startswith("spare_")
        group = re.fullmatch(r"spare_(\d+)_\w+", name)
        if group:
            tie = f"spare_{group.group(1)}_low"
            pins = pin_nets.get(name, {})
            if "CLK" in master["pins"]:
                spare = pins.get("CLK") == tie
            else:
                spare = all(net == tie for net in pins.values())
            used += not spare
        spares += spare
        for suffix in ("",) if spare else ("", " without unused spares"):
            share = shares[suffix]
            share["cells"] += 1
            share["cell area"] += width * height
            if re.fullmatch(r"hold\d+", name):
                share["hold cells"] += 1
                share["hold area"] += width * height
            if component["master"].endswith("_ASAP7_75t_SL"):
                share["slvt cells"] += 1
    if not shares[""]["cells"]:
        raise Unreadable(f"no standard cells in {args.def_file}")
    if spares and not shares[" without unused spares"]["cells"]:
        raise Unreadable(f"no standard cells but spares in {args.def_file}")

    passed = True
    for suffix in ("", " without unused spares") if spares else ("",):
        share = shares[suffix]
        counted = f", {used} used spares counted" if suffix and used else ""
        hold_pct = 100.0 * share["hold area"] / share["cell area"]
        slvt_pct = 100.0 * share["slvt cells"] / share["cells"]
        passed &= line(args.level, "hold buffer area" + suffix, f"{hold_pct:.2f}%", f"under {HOLD_AREA_PCT}%",
                       hold_pct < HOLD_AREA_PCT,
                       f"{share['hold cells']:.0f} cells, {share['hold area']:.1f} of {share['cell area']:.1f} um2"
                       + counted)
        passed &= line(args.level, "SLVT cells" + suffix, f"{slvt_pct:.2f}%", f"at most {SLVT_CELLS_PCT}%",
                       slvt_pct <= SLVT_CELLS_PCT, f"{share['slvt cells']:.0f} of {share['cells']:.0f} cells" + counted)
    return passed


def check_channels(args):
    try:
        rules = tomllib.loads(read_text(args.rules))
        limit = float(rules["partitions"]["max_channel_um"])
    except (tomllib.TOMLDecodeError, KeyError, TypeError, ValueError):
        raise Unreadable(f"no [partitions] max_channel_um in {args.rules}")
    masters = load_lefs(args.lef)
    design = load_def(args.def_file)
    if design["name"] != args.level:
        raise Unreadable(f"{args.def_file} holds design {design['name']}, not {args.level}")

    # Partitions as placed
    boxes = {}
    for name, component in design["components"].items():
        if component["master"] not in args.partitions:
            continue
        if component["master"] not in masters:
            raise Unreadable(f"no LEF for partition {component['master']}")
        if component["status"] == "UNPLACED":
            raise Unreadable(f"partition {name} is not placed in {args.def_file}")
        boxes[name] = placed_box(component, masters[component["master"]])[0]
    placed = {design["components"][name]["master"] for name in boxes}
    for master in args.partitions:
        if master not in placed:
            raise Unreadable(f"no instance of {master} in {args.def_file}")

    # Nearest neighbour to the east and to the north. check_floorplan.py
    # measures the same on the placed top, for the instances that its rules
    # name; here every instance of a partition master counts.
    passed = True
    channels = 0
    for name, box in sorted(boxes.items()):
        for direction in ("east", "north"):
            gaps = []
            for other, other_box in boxes.items():
                if direction == "east" and other_box[0] >= box[2] - 1e-3 and other_box[1] < box[3] and box[1] < other_box[3]:
                    gaps.append((other_box[0] - box[2], other))
                if direction == "north" and other_box[1] >= box[3] - 1e-3 and other_box[0] < box[2] and box[0] < other_box[2]:
                    gaps.append((other_box[1] - box[3], other))
            if not gaps:
                continue
            gap, other = min(gaps)
            channels += 1
            passed &= line(args.level, f"channel {name} {direction} to {other}", f"{gap:.2f} um",
                           f"at most {limit:g} um", gap <= limit + 1e-3)
    if not channels:
        raise Unreadable(f"no two partitions of {args.def_file} face each other")
    return passed


def rail_drops(path):
    # Worst static drop of each rail, in percent of the supply, from the items of the ir check
    text = read_text(path)
    try:
        report = json.loads(text)
        name = report["name"]
        check = report["checks"]["ir"]
        status = check["status"]
        items = [(str(item["name"]), str(item["text"])) for item in check["items"]]
    except (json.JSONDecodeError, KeyError, TypeError):
        raise Unreadable(f"no ir check with items in {path}")
    if status not in ("pass", "fail"):
        raise Unreadable(f"the ir check in {path} is {status}, not a finished run")
    drops = {}
    for item, item_text in items:
        rail = re.fullmatch(r"drop/(\w+)", item)
        if not rail or rail.group(1) not in RAILS:
            continue
        value = re.match(r"(\d+(?:\.\d+)?) ?%", item_text)
        if not value:
            raise Unreadable(f"cannot read the drop of {item} in {path}: {item_text!r}")
        drops[rail.group(1)] = max(drops.get(rail.group(1), 0.0), float(value.group(1)))
    for rail in RAILS:
        if rail not in drops:
            raise Unreadable(f"no drop/{rail} item in the ir check of {path}")
    return name, drops


def check_ir(args):
    top_name, top_drops = rail_drops(args.top)
    passed = True
    for path in args.partition:
        name, drops = rail_drops(path)
        for rail in RAILS:
            total = drops[rail] + top_drops[rail]
            passed &= line(f"{name}+{top_name}", f"IR drop {rail}",
                           f"{drops[rail]:.3f}+{top_drops[rail]:.3f}={total:.3f}%", f"at most {IR_DROP_SUM_PCT}%",
                           total <= IR_DROP_SUM_PCT)
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    cells = commands.add_parser("cells", help="hold buffer area and SLVT cells of one level")
    cells.add_argument("--def", dest="def_file", required=True)
    cells.add_argument("--lef", nargs="+", required=True)
    cells.add_argument("--level", required=True)
    cells.set_defaults(run=check_cells, label=lambda args: args.level)

    channels = commands.add_parser("channels", help="channels between the partitions of the top")
    channels.add_argument("--def", dest="def_file", required=True)
    channels.add_argument("--lef", nargs="+", required=True)
    channels.add_argument("--level", required=True)
    channels.add_argument("--rules", required=True, help="the top's floorplan.rules, for max_channel_um")
    channels.add_argument("--partitions", nargs="+", required=True, help="masters of the partitions")
    channels.set_defaults(run=check_channels, label=lambda args: args.level)

    ir = commands.add_parser("ir", help="IR drop of a partition and the top added per rail")
    ir.add_argument("--top", required=True, help="the top's report.json")
    ir.add_argument("--partition", nargs="+", required=True, help="the partitions' report.json")
    ir.set_defaults(run=check_ir, label=lambda args: "IR drop")

    args = parser.parse_args()
    try:
        passed = args.run(args)
    except Unreadable as error:
        print(f"{args.label(args):<18} {'cannot run':<40} {'':>20}  {'':<14} FAIL  {error}")
        passed = False
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
