#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to a level's floorplan and scan rules."""

import argparse
import fnmatch
import os
import re
import sys
import tomllib
from collections import defaultdict

NUMBER = r"-?[\d.]+"

# DEF orientations as x and y of a point after the turn or mirror, and the
# names that the rules may use for them
TURNS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
         "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}
ORIENT_NAMES = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MX": "FS",
                "MXR90": "FW", "MYR90": "FE"}


def read_lef(paths):
    layers, directions, masters = [], {}, {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            kind = re.search(r"TYPE (\w+)", body)
            if kind and kind.group(1) == "ROUTING" and name not in layers:
                layers.append(name)
                direction = re.search(r"DIRECTION (\w+)", body)
                directions[name] = direction.group(1) if direction else None
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            width, height = map(float, re.search(rf"SIZE ({NUMBER}) BY ({NUMBER})", body).groups())
            kind = re.search(r"CLASS ([\w ]+?)\s*;", body).group(1)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
                use = re.search(r"USE (\w+)", pin_body)
                shapes = []
                layer = None
                for line in pin_body.splitlines():
                    found = re.match(r"\s*LAYER (\S+)", line)
                    if found:
                        layer = found.group(1)
                    rect = re.match(rf"\s*RECT\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})", line)
                    if rect:
                        shapes.append((layer, [float(v) for v in rect.groups()]))
                pins[pin] = dict(use=use.group(1) if use else "SIGNAL", shapes=shapes)
            masters[name] = dict(size=(width, height), kind=kind, pins=pins)
    return dict(layers=layers, directions=directions, masters=masters)


def pin_side(master):
    # The side that a macro's signal pins lie on, in R0
    width, height = master["size"]
    centres = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for pin in master["pins"].values()
               if pin["use"] not in ("POWER", "GROUND") for _, box in pin["shapes"]]
    if not centres:
        return None
    distances = {"west": min(x for x, _ in centres), "east": min(width - x for x, _ in centres),
                 "south": min(y for _, y in centres), "north": min(height - y for _, y in centres)}
    return min(distances, key=distances.get)


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [(float(x) / scale, float(y) / scale, int(n)) for x, y, n in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1", text, re.M)]
    tracks = defaultdict(list)
    for axis, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        tracks[(layer, axis)].append((int(start), int(count), int(step)))

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return found.group(1) if found else ""

    components = {}
    for entry in re.split(r";\s*\n", section("COMPONENTS")):
        head = re.search(r"- (\S+) (\S+)", entry)
        if not head:
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        name = head.group(1).replace("\\", "")
        if place:
            components[name] = dict(master=head.group(2), status=place.group(1), x=float(place.group(2)) / scale,
                                    y=float(place.group(3)) / scale, orient=place.group(4))
        else:
            components[name] = dict(master=head.group(2), status="UNPLACED", x=0.0, y=0.0, orient="N")
    pins = {}
    for entry in section("PINS").split(";\n"):
        name = re.search(r"- (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        if name and place:
            layer = re.search(r"\+ LAYER (\S+)", entry)
            use = re.search(r"\+ USE (\w+)", entry)
            pins[name.group(1).replace("\\", "")] = dict(
                x=float(place.group(1)) / scale, y=float(place.group(2)) / scale,
                layer=layer.group(1) if layer else None, use=use.group(1) if use else "SIGNAL")
    nets = defaultdict(list)
    for entry in section("NETS").split(";\n"):
        name = re.search(r"- (\S+)", entry)
        if name:
            connections = entry.split("+")[0]
            for owner, pin in re.findall(r"\( (\S+) (\S+) \)", connections):
                nets[name.group(1)].append((owner.replace("\\", ""), pin.replace("\\", "")))
    wire_pattern = r"(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+) (M\d+|Pad)"
    return dict(scale=scale, die=die, rows=rows, tracks=tracks, components=components, pins=pins, nets=nets,
                signal_layers=set(re.findall(wire_pattern, section("NETS"))),
                supply_layers=set(re.findall(wire_pattern, section("SPECIALNETS"))))


def read_settings(paths):
    settings = {}
    for path in paths:
        for name, value in re.findall(r"^export (\w+) \??= (.*)$", open(path).read(), re.M):
            settings[name] = value.strip()
    return settings


def placed_box(component, master):
    # The placed outline and a function that takes a point of the master into the die
    width, height = master["size"]
    a, b, c, d = TURNS[component["orient"]]
    corners = [(a * x + b * y, c * x + d * y) for x, y in ((0, 0), (width, 0), (0, height), (width, height))]
    left = min(x for x, _ in corners)
    bottom = min(y for _, y in corners)
    turned_width = max(x for x, _ in corners) - left
    turned_height = max(y for _, y in corners) - bottom

    def to_die(x, y):
        return (component["x"] + a * x + b * y - left, component["y"] + c * x + d * y - bottom)
    return [component["x"], component["y"], component["x"] + turned_width, component["y"] + turned_height], to_die


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def on_track(value, grids):
    return any(start <= value <= start + (count - 1) * step and (value - start) % step == 0
               for start, count, step in grids)


def load_rules(path):
    """Rules of a level, on top of the rules that their 'base' names, if any.

    A [[pins]] entry replaces the base's entry for the same names, and a table
    replaces the base's keys that it sets.
    """
    rules = tomllib.load(open(path, "rb"))
    base = rules.pop("base", None)
    if base is None:
        return rules
    merged = load_rules(os.path.join(os.path.dirname(path), base))
    for key, value in rules.items():
        if key == "pins":
            pins = merged.setdefault("pins", [])
            for entry in value:
                same = [index for index, old in enumerate(pins) if old["names"] == entry["names"]]
                if same:
                    pins[same[0]] = entry
                else:
                    pins.append(entry)
        elif isinstance(value, dict) and isinstance(merged.get(key), dict):
            merged[key] = {**merged[key], **value}
        else:
            merged[key] = value
    return merged


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", help="DEF of the floorplan, for the utilization at the start")
    parser.add_argument("--rules", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="*", default=[])
    args = parser.parse_args()

    rules = load_rules(args.rules)
    lef = read_lef(args.lef)
    masters = lef["masters"]
    design = read_def(args.def_file)
    start_design = read_def(args.floorplan_def) if args.floorplan_def else design
    settings = read_settings(args.settings)
    failures = []
    fail = failures.append
    for name, component in design["components"].items():
        if component["master"] not in masters:
            fail(f"{name}: no LEF for {component['master']}")
    if failures:
        for failure in failures[:20]:
            print(f"FAIL {failure}")
        print(f"check_floorplan: {len(failures)} failures")
        sys.exit(1)

    # Utilization at the start, as the rules define it
    site_width = rules["site_width_um"]
    row_height = rules["row_height_um"]
    rows = start_design["rows"]
    core = [min(x for x, _, _ in rows), min(y for _, y, _ in rows),
            max(x + n * site_width for x, _, n in rows), max(y for _, y, _ in rows) + row_height]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = tap_area = macro_area = 0.0
    for component in start_design["components"].values():
        master = masters[component["master"]]
        kind = master["kind"]
        if kind.startswith("CORE SPACER"):
            continue
        plain = re.sub(r"^SDFHx(\d)", r"DFFHQNx\1", component["master"])
        width, height = masters[plain if plain in masters else component["master"]]["size"]
        if kind == "BLOCK":
            macro_area += width * height
        elif kind.startswith("CORE WELLTAP") or kind.startswith("ENDCAP"):
            tap_area += width * height
        else:
            cell_area += width * height
    target = rules["utilization"]["start_pct"]
    tolerance = rules["utilization"]["tolerance_pct"]
    start = 100.0 * (cell_area + macro_area) / core_area
    print(f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, cells {cell_area:.1f} um2, "
          f"macros {macro_area:.1f} um2, taps {tap_area:.1f} um2")
    print(f"utilization at start {start:.2f}% (target {target}% within {tolerance}), "
          f"{100.0 * (cell_area + macro_area + tap_area) / core_area:.2f}% with taps")
    if abs(start - target) > tolerance:
        fail(f"utilization at start is {start:.2f}%, not {target}% within {tolerance}")
    if "CORE_UTILIZATION" in settings and float(settings["CORE_UTILIZATION"]) != target:
        fail(f"CORE_UTILIZATION is {settings['CORE_UTILIZATION']}, not {target}")

    # Macros and partitions, as placed
    macros = {}
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["kind"] != "BLOCK":
            continue
        box, to_die = placed_box(component, master)
        side = pin_side(master)
        facing = None
        if side in ("west", "east"):
            turned = to_die(0 if side == "west" else master["size"][0], master["size"][1] / 2)[0]
            facing = "west" if abs(turned - box[0]) < abs(turned - box[2]) else "east"
        macros[name] = dict(component, box=box, to_die=to_die, facing=facing)
    for name, macro in macros.items():
        if macro["status"] not in ("FIXED", "FIRM", "COVER"):
            fail(f"{name} ({macro['master']}) is {macro['status']}, not fixed")
        die = design["die"]
        if macro["box"][0] < die[0] or macro["box"][1] < die[1] or macro["box"][2] > die[2] or macro["box"][3] > die[3]:
            fail(f"{name} lies outside the die")
        for other_name, other in macros.items():
            if other_name > name and overlaps(macro["box"], other["box"]):
                fail(f"{name} overlaps {other_name}")

    # Macros: count, pairs facing their pins into one channel, backs abutting
    macro_rules = rules.get("macros", {})
    for master, count in macro_rules.get("count", {}).items():
        found = sum(1 for macro in macros.values() if macro["master"] == master)
        if found != count:
            fail(f"{found} instances of {master}, not {count}")
    low, high = macro_rules.get("channel_um", [0, float("inf")])
    pairs = set(macro_rules.get("paired", []))
    paired = set()
    for west_name, west in macros.items():
        if west["master"] not in pairs:
            continue
        neighbours = [(east["box"][0] - west["box"][2], east_name) for east_name, east in macros.items()
                      if east["master"] in pairs and east["box"][0] >= west["box"][2] - 1e-3
                      and east["box"][1] < west["box"][3] and west["box"][1] < east["box"][3]]
        if not neighbours:
            continue
        gap, east_name = min(neighbours)
        east = macros[east_name]
        if gap < 1e-3:
            if west["facing"] == "east" or east["facing"] == "west":
                fail(f"{west_name} and {east_name} abut with pins between them")
        elif west["facing"] == "east" and east["facing"] == "west":
            paired.update([west_name, east_name])
            if not low <= gap <= high:
                fail(f"channel between {west_name} and {east_name} is {gap:.2f} um, not {low} to {high}")
        elif west["facing"] == "east" or east["facing"] == "west":
            fail(f"{west_name} and {east_name} do not face one channel (gap {gap:.2f} um)")
    for name, macro in macros.items():
        if macro["master"] in pairs and name not in paired:
            fail(f"{name} ({macro['master']}, {macro['orient']}) faces no partner across a channel")

    # Keep-outs: no row within the halo of a macro
    halo = rules.get("keepouts", {}).get("halo_um", 0)
    for name, macro in macros.items():
        grown = [macro["box"][0] - halo + 1e-3, macro["box"][1] - halo + 1e-3,
                 macro["box"][2] + halo - 1e-3, macro["box"][3] + halo - 1e-3]
        for x, y, n in design["rows"]:
            if overlaps(grown, [x, y, x + n * site_width, y + row_height]):
                fail(f"a row at ({x:.2f}, {y:.2f}) comes within {halo} um of {name}")
                break

    # Partitions of the top: orientation, the column, channels and pins on the top's tracks
    partition_rules = rules.get("partitions")
    if partition_rules:
        for name, orient in partition_rules.get("orientation", {}).items():
            if name not in macros:
                fail(f"partition {name} is missing")
            elif macros[name]["orient"] != ORIENT_NAMES.get(orient, orient):
                fail(f"partition {name} is {macros[name]['orient']}, not {orient} ({ORIENT_NAMES.get(orient, orient)})")
        widest = partition_rules.get("max_channel_um", float("inf"))
        column = [name for name in partition_rules.get("column", []) if name in macros]
        gap_low, gap_high = partition_rules.get("column_gap_um", [0, widest])
        for south, north in zip(column, column[1:]):
            gap = macros[north]["box"][1] - macros[south]["box"][3]
            if not gap_low - 1e-3 <= gap <= gap_high + 1e-3:
                fail(f"{north} stands {gap:.2f} um above {south}, not {gap_low} to {gap_high}")
        if column and partition_rules.get("column_edge") == "west":
            margin = min(macros[name]["box"][0] for name in column) - design["die"][0]
            if margin > widest or any(macro["box"][0] < macros[column[0]]["box"][0] - 1e-3 for macro in macros.values()):
                fail(f"the column is not at the west edge ({margin:.2f} um in)")
        if column:
            column_box = [min(macros[n]["box"][0] for n in column), min(macros[n]["box"][1] for n in column),
                          max(macros[n]["box"][2] for n in column), max(macros[n]["box"][3] for n in column)]
            for name in partition_rules.get("beside_column", []):
                if name not in macros:
                    continue
                box = macros[name]["box"]
                gap = box[0] - column_box[2]
                if not 0 <= gap <= widest or box[1] < column_box[1] or box[3] > column_box[3]:
                    fail(f"{name} is not beside the column within {widest} um (gap {gap:.2f} um)")
        # Each partition to its nearest neighbour to the east and to the north
        named = set(partition_rules.get("orientation", {})) | set(column)
        boxes = {name: macros[name]["box"] for name in named if name in macros}
        for name, box in boxes.items():
            for direction in ("east", "north"):
                gaps = []
                for other, other_box in boxes.items():
                    if direction == "east" and other_box[0] >= box[2] - 1e-3 and other_box[1] < box[3] and box[1] < other_box[3]:
                        gaps.append((other_box[0] - box[2], other))
                    if direction == "north" and other_box[1] >= box[3] - 1e-3 and other_box[0] < box[2] and box[0] < other_box[2]:
                        gaps.append((other_box[1] - box[3], other))
                if gaps:
                    gap, other = min(gaps)
                    print(f"channel {name} to {other}: {gap:.2f} um")
                    if gap > widest + 1e-3:
                        fail(f"channel from {name} to {other} is {gap:.2f} um, over {widest} um")
        if partition_rules.get("pins_on_track"):
            scale = design["scale"]
            for name in sorted(boxes):
                macro = macros[name]
                off = total = 0
                example = None
                for pin, shape in masters[macro["master"]]["pins"].items():
                    if shape["use"] in ("POWER", "GROUND"):
                        continue
                    for layer, rect in shape["shapes"]:
                        x0, y0 = macro["to_die"](rect[0], rect[1])
                        x1, y1 = macro["to_die"](rect[2], rect[3])
                        horizontal = lef["directions"].get(layer) == "HORIZONTAL"
                        centre = round((y0 + y1) / 2 * scale) if horizontal else round((x0 + x1) / 2 * scale)
                        total += 1
                        if not on_track(centre, design["tracks"].get((layer, "Y" if horizontal else "X"), [])):
                            off += 1
                            example = example or f"{pin} on {layer}"
                print(f"{name}: {total - off} of {total} pin shapes on the top's tracks")
                if off:
                    fail(f"{name} ({macro['orient']}) has {off} of {total} pin shapes off track, such as {example}")

    # Pins by edge, with an optional span along the edge as a share of its length
    die = design["die"]
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}

    def edge_of(x, y):
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(distances, key=distances.get)
    for rule in rules.get("pins", []):
        matched = [name for name in signal_pins if any(fnmatch.fnmatchcase(name, p) for p in rule["names"])]
        if not matched:
            fail(f"pin rule {rule['names']} matches no pin")
        for name in matched:
            x, y = signal_pins[name]["x"], signal_pins[name]["y"]
            edge = edge_of(x, y)
            share = (y - die[1]) / (die[3] - die[1]) if edge in ("west", "east") else (x - die[0]) / (die[2] - die[0])
            span = rule.get("span", [0, 1])
            if edge != rule["edge"] or not span[0] - 1e-3 <= share <= span[1] + 1e-3:
                fail(f"pin {name} is on the {edge} edge at {share:.2f}, not {rule['edge']} {span}")

    # Pins against the plan of another release: the same edge and layer for every pin, the same
    # order along every edge, and the same place along the edges that the plan names
    plan_rule = rules.get("pin_plan")
    if plan_rule:
        plan = {}
        for line in open(os.path.join(os.path.dirname(args.rules), plan_rule["file"])):
            if line.strip() and not line.startswith("#"):
                name, edge, layer, position = line.split("\t")[:4]
                plan[name] = (edge, layer, float(position))
        for name in sorted(set(plan) - set(signal_pins)):
            fail(f"pin {name} of the plan is missing")
        for name in sorted(set(signal_pins) - set(plan)):
            fail(f"pin {name} is not in the plan")
        along = {}
        for name in sorted(set(plan) & set(signal_pins)):
            edge, layer, position = plan[name]
            pin = signal_pins[name]
            found = edge_of(pin["x"], pin["y"])
            place = pin["y"] if found in ("west", "east") else pin["x"]
            if found != edge or pin["layer"] != layer:
                fail(f"pin {name} is on the {found} edge on {pin['layer']}, not the plan's {edge} edge on {layer}")
            elif edge in plan_rule.get("places", []) and abs(place - position) > 1e-3:
                fail(f"pin {name} is at {place:.3f} on the {edge} edge, not the plan's {position:.3f}")
            along.setdefault(edge, []).append((position, place, name))
        for edge, pins in along.items():
            pins.sort()
            for (_, first, first_name), (_, second, second_name) in zip(pins, pins[1:]):
                if second <= first:
                    fail(f"pins {first_name} and {second_name} on the {edge} edge are out of the plan's order")
        print(f"pin plan: {len(plan)} pins, {len(set(plan) & set(signal_pins))} on the die")

    # Scan chains: traced from scan_in[i] through SI and QN (and buffers on
    # the way) to scan_out[i], entering a partition at its own scan_in[i]
    # and leaving it at its scan_out[i]
    scan = rules.get("scan", {})
    loads = defaultdict(list)
    driven = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            loads[net].append((owner, pin))
            driven[(owner, pin)] = net
    # Spare scan flops (spare_N_scan) stay off the chains until an ECO stitches
    # one in. An ECO that uses one takes its clock pin off the group's tie net
    # (spare_N_low), and from then on it is a chain flop like any other.
    spares = set()
    for name, component in design["components"].items():
        spare = re.fullmatch(r"spare_(\d+)_\w+", name)
        if component["master"].startswith("SDFH") and spare \
                and driven.get((name, "CLK")) == f"spare_{spare.group(1)}_low":
            spares.add(name)
    flops = {name for name, component in design["components"].items() if component["master"].startswith("SDFH")} - spares
    used_spares = {name for name in flops if re.fullmatch(r"spare_\d+_\w+", name)}
    first_stage = scan.get("sync_first_stage", "")
    through = scan.get("partitions", [])
    in_chain = set()
    lengths = []

    def next_stops(net, index):
        # Scan inputs, partitions and the scan output reached from a net, through buffers and inverters
        stops, seen, todo = [], set(), [net]
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in loads[current]:
                master = design["components"].get(owner, {}).get("master", "")
                if owner == "PIN" and pin == f"scan_out[{index}]":
                    stops.append(("port", None))
                elif pin == "SI" and owner in flops:
                    stops.append(("flop", owner))
                elif owner in macros and pin.startswith("scan_in"):
                    stops.append(("partition" if pin == f"scan_in[{index}]" else "wrong pin", f"{owner}/{pin}"))
                elif pin == "A" and re.match(r"(BUF|HB|INV)", master) and (owner, "Y") in driven:
                    todo.append(driven[(owner, "Y")])
        return stops

    def data_loads(net):
        # Flops whose D a net reaches, through buffers and inverters
        found, seen, todo = set(), set(), [net]
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in loads[current]:
                master = design["components"].get(owner, {}).get("master", "")
                if pin == "D" and owner in flops:
                    found.add(owner)
                elif pin == "A" and re.match(r"(BUF|HB|INV)", master) and (owner, "Y") in driven:
                    todo.append(driven[(owner, "Y")])
        return found

    for index in range(scan.get("chains", 0)):
        net = driven.get(("PIN", f"scan_in[{index}]"))
        chain, passed = [], []
        while True:
            stops = next_stops(net, index) if net else []
            if len(stops) != 1 or stops[0][1] in chain:
                fail(f"scan chain {index} has {len(stops)} ways on after {len(chain)} flops and {passed}")
                break
            kind, stop = stops[0]
            if kind != "flop" and chain and first_stage and fnmatch.fnmatchcase(chain[-1], first_stage):
                fail(f"scan chain {index} ends on the synchronizer stage {chain[-1]}")
            if kind == "port":
                break
            if kind == "wrong pin":
                fail(f"scan chain {index} enters {stop}")
                break
            if kind == "partition":
                partition = stop.split("/")[0]
                passed.append(partition)
                net = driven.get((partition, f"scan_out[{index}]"))
                continue
            chain.append(stop)
            net = driven.get((stop, "QN"))
        if passed != through:
            fail(f"scan chain {index} passes {passed}, not {through}")
        lengths.append(len(chain))
        in_chain.update(chain)
        for current, following in zip(chain, chain[1:]):
            if first_stage and fnmatch.fnmatchcase(current, first_stage) \
                    and following not in data_loads(driven[(current, "QN")]):
                fail(f"scan chain {index} leaves the synchronizer stage {current} for {following}")
    print(f"scan chains {lengths} flops" + (f", each through {' '.join(through)}" if through else "")
          + (f", {len(spares)} spare scan flops off them" if spares else "")
          + (f", {len(used_spares)} used spare scan flop{'s' if len(used_spares) > 1 else ''} held to them"
             if used_spares else ""))
    if flops - in_chain:
        fail(f"{len(flops - in_chain)} scan flops are on no chain, such as {sorted(flops - in_chain)[0]}")
    if lengths and max(lengths) - min(lengths) > scan.get("imbalance", 2):
        fail(f"scan chains are unbalanced: {lengths}")

    # Routing layers: signal wires and pins, then supply wires
    routing = rules["routing"]
    layers = lef["layers"]
    signal_top = routing["max_layer"]
    supply_top = routing.get("supply_max_layer", signal_top)
    allowed = set(layers[:layers.index(signal_top) + 1])
    used = design["signal_layers"] | {pin["layer"] for pin in signal_pins.values() if pin["layer"]}
    for layer in sorted(used - allowed):
        fail(f"signals use {layer}, above {signal_top}")
    supply_allowed = set(layers[:layers.index(supply_top) + 1])
    supply_used = design["supply_layers"] | {pin["layer"] for pin in design["pins"].values()
                                             if pin["use"] in ("POWER", "GROUND") and pin["layer"]}
    for layer in sorted(supply_used - supply_allowed):
        fail(f"supplies use {layer}, above {supply_top}")
    if "pin_layers" in routing:
        for name, pin in sorted(signal_pins.items()):
            if pin["layer"] not in routing["pin_layers"]:
                fail(f"pin {name} is on {pin['layer']}, not {' or '.join(routing['pin_layers'])}")
    if "MAX_ROUTING_LAYER" in settings and settings["MAX_ROUTING_LAYER"] not in allowed:
        fail(f"MAX_ROUTING_LAYER is {settings['MAX_ROUTING_LAYER']}, above {signal_top}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"check_floorplan: {len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
