#!/usr/bin/env python3
"""Check the spare cell groups of a placed or routed level, and write or compare their map for hand-off."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

# Members of a group in map order: name, master, type
MEMBERS = [
    ("inv0", "INVx1_ASAP7_75t_R", "inverter"),
    ("inv1", "INVx1_ASAP7_75t_R", "inverter"),
    ("buf0", "BUFx2_ASAP7_75t_R", "buffer"),
    ("buf1", "BUFx2_ASAP7_75t_R", "buffer"),
    ("delay0", "HB1xp67_ASAP7_75t_R", "hold delay"),
    ("delay1", "HB1xp67_ASAP7_75t_R", "hold delay"),
    ("nand0", "NAND2x1_ASAP7_75t_R", "nand2"),
    ("nand1", "NAND2x1_ASAP7_75t_R", "nand2"),
    ("nor0", "NOR2x1_ASAP7_75t_R", "nor2"),
    ("nor1", "NOR2x1_ASAP7_75t_R", "nor2"),
    ("aoi", "AOI22x1_ASAP7_75t_R", "aoi22"),
    ("oai", "OAI22x1_ASAP7_75t_R", "oai22"),
    ("xor", "XOR2x1_ASAP7_75t_R", "xor2"),
    ("mux", "AO22x1_ASAP7_75t_R", "mux"),
    ("flop", "DFFHQx4_ASAP7_75t_R", "flop"),
    ("scan", "SDFHx1_ASAP7_75t_R", "scan flop"),
    ("tiehi", "TIEHIx1_ASAP7_75t_R", "tie high"),
    ("tielo", "TIELOx1_ASAP7_75t_R", "tie low"),
]
MEMBER = {name: (master, kind) for name, master, kind in MEMBERS}
TYPES = list(dict.fromkeys(kind for _, _, kind in MEMBERS))
FLOPS = ("flop", "scan")
DELAYS = ("delay0", "delay1")
SPARE_NAME = re.compile(r"spare_(\d+)_(\w+)")
TIE_NET = re.compile(r"spare_(\d+)_low")
STANDARD_CELL = re.compile(r".+_ASAP7_75t_\w+")
NOT_OWN = re.compile(r"(TAPCELL|FILLER|DECAP)")
TURNED = {"W", "E", "FW", "FE"}
MAP_HEADER = ["group", "instance", "type", "master", "x_um", "y_um", "orientation", "tie_net"]
# The map after an ECO marks each cell used or spare, and gives a used cell's
# pins with their nets
ECO_MAP_HEADER = MAP_HEADER + ["use", "pins"]

# DEF statements of one line, and sections closed by END that are read past
DEF_STATEMENTS = {"VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS",
                  "HISTORY", "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT"}
DEF_SKIPPED = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "PINS", "PINPROPERTIES",
               "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "SCANCHAINS", "GROUPS", "BEGINEXT"}
MAX_FAULT_LINES = 60


class Unreadable(Exception):
    pass


def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"cannot read {path} ({error.strerror})")
        declared = re.findall(r"^\s*MACRO (\S+)\s*$", text, re.M)
        found = 0
        for name, body in re.findall(r"^\s*MACRO (\S+)\s*\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
            kind = re.search(r"^\s*CLASS ([\w ]+?)\s*;", body, re.M)
            if not size or not kind:
                raise Unreadable(f"MACRO {name} in {path} has no SIZE or CLASS that can be read")
            pins = {}
            if not kind.group(1).startswith("BLOCK"):
                for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
                    direction = re.search(r"DIRECTION (\w+)", pin_body)
                    use = re.search(r"USE (\w+)", pin_body)
                    pins[pin] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")
            masters[name] = dict(size=(float(size.group(1)), float(size.group(2))), kind=kind.group(1), pins=pins)
            found += 1
        if found != len(declared):
            raise Unreadable(f"{path} declares {len(declared)} MACROs, of which {found} could be read")
        if not declared and not re.search(r"^\s*LAYER ", text, re.M):
            raise Unreadable(f"no MACRO or LAYER in {path}")
    return masters


def def_entries(lines, path, section, head_only):
    # Entries of a section as (line, text). With head_only the text stops
    # before the first "+", which skips a routed net's wiring.
    text, start, open_head = [], None, False
    for number, line in lines:
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        if start is None:
            if stripped.startswith("END "):
                if stripped.split()[1:2] != [section]:
                    raise Unreadable(f"{path}:{number}: '{stripped}' inside {section}")
                return
            if not stripped.startswith("- "):
                raise Unreadable(f"{path}:{number}: unparsed line in {section}: {stripped[:60]!r}")
            start, open_head, text = number, True, []
        if open_head:
            head, plus, _ = stripped.partition("+")
            text.append(head if head_only and plus else stripped)
            if head_only and plus:
                open_head = False
        if stripped.endswith(";"):
            yield start, " ".join(text)
            start = None
    raise Unreadable(f"{path}: {section} has no END {section}")


def read_def(path):
    try:
        stream = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path} ({error.strerror})")
    design = dict(name=None, scale=None, components={}, nets={})
    ended = False
    with stream:
        lines = enumerate(stream, 1)
        for number, line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "END" and words[1:2] == ["DESIGN"]:
                ended = True
                break
            if keyword in DEF_STATEMENTS:
                if keyword == "DESIGN" and len(words) >= 2:
                    design["name"] = words[1]
                if keyword == "UNITS":
                    units = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line.strip())
                    if not units:
                        raise Unreadable(f"{path}:{number}: unparsed UNITS")
                    design["scale"] = float(units.group(1))
                while not line.rstrip().endswith(";"):
                    number, line = next(lines, (number, None))
                    if line is None:
                        raise Unreadable(f"{path}: {keyword} has no closing ';'")
                continue
            if keyword in ("COMPONENTS", "NETS"):
                header = re.match(rf"{keyword} (\d+) ;", line.strip())
                if not header:
                    raise Unreadable(f"{path}:{number}: unparsed {keyword} header")
                if design["scale"] is None:
                    raise Unreadable(f"{path}: {keyword} before UNITS")
                read = read_components if keyword == "COMPONENTS" else read_nets
                count = read(def_entries(lines, path, keyword, keyword == "NETS"), design, path)
                if count != int(header.group(1)):
                    raise Unreadable(f"{path} declares {header.group(1)} {keyword.lower()}, "
                                     f"of which {count} could be read")
                continue
            if keyword in DEF_SKIPPED:
                for number, line in lines:
                    if line.split()[:2] == ["END", keyword]:
                        break
                else:
                    raise Unreadable(f"{path}: {keyword} has no END {keyword}")
                continue
            raise Unreadable(f"{path}:{number}: unparsed DEF statement {keyword}")
    if not ended:
        raise Unreadable(f"{path} ends before END DESIGN")
    for keyword in ("COMPONENTS", "NETS"):
        if keyword == "COMPONENTS" and not design["components"] or keyword == "NETS" and not design["nets"]:
            raise Unreadable(f"no {keyword} in {path}")
    return design


def read_components(entries, design, path):
    scale = design["scale"]
    count = 0
    for number, text in entries:
        head = re.match(r"- (\S+) (\S+)", text)
        if not head:
            raise Unreadable(f"{path}:{number}: unparsed component")
        place = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", text)
        halo = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", text)
        if not place and not re.search(r"\+ UNPLACED", text):
            raise Unreadable(f"{path}:{number}: component {head.group(1)} has no placement that can be read")
        component = dict(master=head.group(2), status="UNPLACED", x=0.0, y=0.0, orient="N",
                         halo=tuple(int(value) / scale for value in halo.groups()) if halo else None)
        if place:
            component.update(status=place.group(1), x=int(place.group(2)) / scale, y=int(place.group(3)) / scale,
                             orient=place.group(4))
        design["components"][head.group(1).replace("\\", "")] = component
        count += 1
    return count


def read_nets(entries, design, path):
    count = 0
    for number, text in entries:
        head = re.match(r"- (\S+)", text)
        if not head:
            raise Unreadable(f"{path}:{number}: unparsed net")
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)[^)]*\)", text)
        design["nets"][head.group(1).replace("\\", "")] = [
            (owner.replace("\\", ""), pin.replace("\\", "")) for owner, pin in connections]
        count += 1
    return count


def box_of(component, master):
    width, height = master["size"]
    if component["orient"] in TURNED:
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


class Buckets:
    """Points in square buckets, for the nearest of them to a query point."""

    def __init__(self, points, size):
        self.points = points
        self.size = size
        self.buckets = defaultdict(list)
        for index, (x, y) in enumerate(points):
            self.buckets[(math.floor(x / size), math.floor(y / size))].append(index)
        columns = [column for column, _ in self.buckets]
        rows = [row for _, row in self.buckets]
        self.bounds = (min(columns), max(columns), min(rows), max(rows))

    def ring(self, column, row, step):
        if step == 0:
            yield column, row
            return
        for offset in range(-step, step + 1):
            yield column + offset, row - step
            yield column + offset, row + step
        for offset in range(-step + 1, step):
            yield column - step, row + offset
            yield column + step, row + offset

    def nearest(self, x, y, skip=None):
        column, row = math.floor(x / self.size), math.floor(y / self.size)
        low_column, high_column, low_row, high_row = self.bounds
        reach = max(abs(column - low_column), abs(column - high_column), abs(row - low_row), abs(row - high_row))
        best, best_index = math.inf, None
        for step in range(reach + 1):
            for key in self.ring(column, row, step):
                for index in self.buckets.get(key, ()):
                    if index == skip:
                        continue
                    distance = math.hypot(self.points[index][0] - x, self.points[index][1] - y)
                    if distance < best:
                        best, best_index = distance, index
            # every point beyond this ring is at least step buckets away
            if best <= step * self.size:
                break
        return best, best_index


def find_groups(design, faults):
    groups = defaultdict(dict)
    for name, component in design["components"].items():
        if not name.startswith("spare_"):
            continue
        found = SPARE_NAME.fullmatch(name)
        if not found or found.group(2) not in MEMBER:
            faults.append(f"{name} ({component['master']}) is no member of a spare group")
            continue
        groups[int(found.group(1))][found.group(2)] = name
    return groups


def pin_nets(design, instances):
    connections = {}
    for net, pins in design["nets"].items():
        for owner, pin in pins:
            if owner in instances:
                connections.setdefault((owner, pin), []).append(net)
    return connections


def check_group(group, members, design, masters, connections, used, faults):
    net = f"spare_{group}_low"
    components = design["components"]
    expected = set()
    for member, (master, _) in MEMBER.items():
        name = f"spare_{group}_{member}"
        if member not in members:
            faults.append(f"{name} is missing")
            continue
        component = components[name]
        if component["master"] != master:
            faults.append(f"{name} is {component['master']}, not {master}")
        if component["status"] != "FIXED":
            faults.append(f"{name} is {component['status']}, not FIXED")
        pins = masters[component["master"]]["pins"]
        for pin, (direction, use) in sorted(pins.items()):
            if use in ("POWER", "GROUND"):
                continue
            on = connections.get((name, pin), [])
            if direction == "INPUT" or member == "tielo":
                expected.add((name, pin))
                if name in used:
                    continue
                if not on:
                    faults.append(f"{name}/{pin} is on no net, not {net}")
                elif on != [net]:
                    faults.append(f"{name}/{pin} is on {', '.join(on)}, not {net}")
            elif on and name not in used:
                faults.append(f"{name}/{pin} is an output on {', '.join(on)}, where it must be open")

    # The tie net holds the group's own pins alone
    if net not in design["nets"]:
        faults.append(f"net {net} is missing")
        return
    for owner, pin in design["nets"][net]:
        if (owner, pin) not in expected:
            faults.append(f"{net} also holds {owner}/{pin}")
    if (f"spare_{group}_tielo", "L") not in design["nets"][net]:
        faults.append(f"{net} is not driven by spare_{group}_tielo/L")


def read_used(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path} ({error.strerror})")
    names = []
    for line in lines:
        name = line.split("#", 1)[0].strip().replace("\\", "")
        if name:
            names.append(name)
    return names


def check(args):
    masters = read_lefs(args.lef)
    design = read_def(args.def_file)
    components = design["components"]
    level = design["name"] or args.def_file
    unknown = sorted({component["master"] for component in components.values()} - set(masters))
    if unknown:
        raise Unreadable(f"no LEF for {len(unknown)} masters of {args.def_file}, such as {unknown[0]}")
    faults = []

    # Groups and their connections
    groups = find_groups(design, faults)
    spares = {name for members in groups.values() for name in members.values()}
    connections = pin_nets(design, spares)
    listed = read_used(args.used) if args.used else []
    used = set(listed) & spares
    for name, count in sorted(Counter(listed).items()):
        if name not in spares:
            where = f"{components[name]['master']} in the DEF" if name in components else "not in the DEF"
            faults.append(f"used list {args.used} names {name}, which is no spare ({where})")
        if count > 1:
            faults.append(f"used list {args.used} names {name} {count} times")
    for group in sorted(groups):
        check_group(group, groups[group], design, masters, connections, used, faults)
    for name in sorted(used):
        tie = f"spare_{SPARE_NAME.fullmatch(name).group(1)}_low"
        on = {net for (owner, _), nets in connections.items() if owner == name for net in nets}
        if on <= {tie}:
            faults.append(f"used list {args.used} names {name}, whose pins are all on {tie} or open")
    for net in design["nets"]:
        found = TIE_NET.fullmatch(net)
        if found and int(found.group(1)) not in groups:
            faults.append(f"net {net} has no spare group {found.group(1)}")
    if not groups:
        faults.append(f"no spare groups in {args.def_file}")

    # Macros, partitions and their halos
    blocks = []
    for name, component in components.items():
        master = masters[component["master"]]
        if not master["kind"].startswith("BLOCK"):
            continue
        partition = component["master"] in args.partitions
        if partition and args.kind == "partition":
            faults.append(f"partition {name} ({component['master']}) in a partition-level DEF")
        if component["status"] == "UNPLACED":
            faults.append(f"{'partition' if partition else 'macro'} {name} is not placed")
            continue
        box = box_of(component, master)
        if component["halo"]:
            left, bottom, right, top = component["halo"]
            box = (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)
        blocks.append((name, "partition" if partition else "macro", box, bool(component["halo"])))
    if args.kind == "top" and not any(kind == "partition" for _, kind, _, _ in blocks):
        faults.append(f"no hardened partition ({', '.join(args.partitions)}) in a top-level DEF")

    # Spare cells as placed
    spare_boxes = {}
    for name in sorted(spares):
        component = components[name]
        if component["status"] == "UNPLACED":
            faults.append(f"{name} is not placed")
            continue
        spare_boxes[name] = box_of(component, masters[component["master"]])
        for block, kind, box, halo in blocks:
            if overlaps(spare_boxes[name], box):
                faults.append(f"{name} overlaps {kind} {block}{' or its halo' if halo else ''}")

    # Cell areas and own standard cells
    cell_area = spare_area = 0.0
    own = []
    for name, component in components.items():
        if not STANDARD_CELL.fullmatch(component["master"]) or NOT_OWN.match(component["master"]):
            continue
        width, height = masters[component["master"]]["size"]
        cell_area += width * height
        if name in spares:
            spare_area += width * height
        elif component["status"] != "UNPLACED" and not name.startswith("spare_"):
            own.append((name, centre(box_of(component, masters[component["master"]]))))
    if not own:
        faults.append(f"no placed standard cells of the level's own in {args.def_file}")

    # Figures
    counts = Counter(MEMBER[SPARE_NAME.fullmatch(name).group(2)][1] for name in spares)
    label = f"{level:<10}"
    print(f"{label} {'spare groups':<36} {len(groups):>12}")
    print(f"{label} {'spare cells':<36} {len(spares):>12}  " + ", ".join(f"{kind} {counts[kind]}" for kind in TYPES))
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    print(f"{label} {'spare cell area':<36} {spare_area:>8.3f} um2  "
          f"{share:.2f}% of {cell_area:.3f} um2 of standard cells")
    print(f"{label} {'own standard cells':<36} {len(own):>12}")
    print(f"{label} {'spare cells used':<36} {len(used):>12}  {', '.join(sorted(used)) or '-'}")

    group_centres = []
    for group, members in sorted(groups.items()):
        boxes = [spare_boxes[name] for name in members.values() if name in spare_boxes]
        if boxes:
            outline = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                       max(box[2] for box in boxes), max(box[3] for box in boxes))
            group_centres.append((f"spare_{group}", centre(outline)))
    flop_centres = [(name, centre(box)) for name, box in sorted(spare_boxes.items())
                    if SPARE_NAME.fullmatch(name).group(2) in FLOPS]
    delay_centres = [(name, centre(box)) for name, box in sorted(spare_boxes.items())
                     if SPARE_NAME.fullmatch(name).group(2) in DELAYS]
    for what, points in (("a group", group_centres), ("a spare flop", flop_centres),
                         ("a spare delay cell", delay_centres)):
        item = f"farthest cell from {what}"
        if not points or not own:
            print(f"{label} {item:<36} {'none':>12}")
            if not points:
                faults.append(f"no placed spare cells to measure the distance from {what}")
            continue
        buckets = Buckets([point for _, point in points], max(5.0, args.max_distance))
        worst = (-1.0, None, None, None)
        beyond = 0
        for name, point in own:
            distance, index = buckets.nearest(*point)
            if distance > args.max_distance:
                beyond += 1
            if distance > worst[0]:
                worst = (distance, name, point, index)
        distance, name, (x, y), index = worst
        print(f"{label} {item:<36} {distance:>9.2f} um  at most {args.max_distance:g} um, "
              f"{name} at ({x:.2f}, {y:.2f}) to {points[index][0]}")
        if beyond:
            faults.append(f"{beyond} cells are over {args.max_distance:g} um from {what}, the farthest "
                          f"{name} at ({x:.2f}, {y:.2f}) {distance:.2f} um from {points[index][0]}")

    item = "largest spacing to the nearest group"
    if len(group_centres) > 1:
        buckets = Buckets([point for _, point in group_centres], max(5.0, args.max_spacing))
        spacings = []
        for index, (name, (x, y)) in enumerate(group_centres):
            spacing, neighbour = buckets.nearest(x, y, skip=index)
            spacings.append((spacing, f"{name} at ({x:.2f}, {y:.2f})", "{} at ({:.2f}, {:.2f})".format(
                group_centres[neighbour][0], *group_centres[neighbour][1])))
        spacing, group, neighbour = max(spacings)
        print(f"{label} {item:<36} {spacing:>9.2f} um  at most {args.max_spacing:g} um, {group} to {neighbour}")
        for spacing, group, neighbour in sorted(spacings, reverse=True):
            if spacing <= args.max_spacing:
                break
            faults.append(f"{group} is {spacing:.2f} um from its nearest group, {neighbour}, "
                          f"over {args.max_spacing:g} um")
    else:
        print(f"{label} {item:<36} {'none':>12}")

    # Hand-off map, after an ECO with the used cells marked
    rows = map_rows(groups, design, connections, used if args.used else None)
    if args.map:
        try:
            with open(args.map, "w") as stream:
                stream.write("\t".join(ECO_MAP_HEADER if args.used else MAP_HEADER) + "\n")
                for row in rows:
                    stream.write("\t".join(row) + "\n")
        except OSError as error:
            raise Unreadable(f"cannot write {args.map} ({error.strerror})")
    if args.check_map:
        faults.extend(compare_map(args.check_map, map_rows(groups, design, connections, used), used))
    return level, faults


def map_rows(groups, design, connections, used=None):
    nets = defaultdict(set)
    pins = defaultdict(list)
    for (owner, pin), on in sorted(connections.items()):
        nets[owner].update(on)
        pins[owner].extend(f"{pin}={net}" for net in on)
    rows = []
    for group in sorted(groups):
        tie = f"spare_{group}_low"
        for member, _, kind in MEMBERS:
            name = groups[group].get(member)
            if name is None:
                continue
            component = design["components"][name]
            row = [str(group), name, kind, component["master"], f"{component['x']:.3f}", f"{component['y']:.3f}",
                   component["orient"], ",".join(sorted(nets[name])) or "-"]
            if used is not None:
                if name in used:
                    row[-1] = tie if tie in nets[name] else "-"
                    row += ["used", ",".join(pins[name]) or "-"]
                else:
                    row += ["spare", "-"]
            rows.append(row)
    return rows


def compare_map(path, rows, used):
    # The map from before an ECO (MAP_HEADER) leaves out the used cells' nets,
    # and the map after it (ECO_MAP_HEADER) must match in every column.
    try:
        lines = [line.rstrip("\n").split("\t") for line in open(path) if line.strip()]
    except OSError as error:
        raise Unreadable(f"cannot read {path} ({error.strerror})")
    if not lines or lines[0] not in (MAP_HEADER, ECO_MAP_HEADER):
        raise Unreadable(f"{path} does not begin with the header {' '.join(MAP_HEADER)}, "
                         f"or that with {' '.join(ECO_MAP_HEADER[len(MAP_HEADER):])}")
    header = lines[0]
    before_eco = header == MAP_HEADER
    faults = []
    mapped = {}
    for number, fields in enumerate(lines[1:], 2):
        if len(fields) != len(header):
            faults.append(f"map {path}:{number} has {len(fields)} fields, not {len(header)}")
        elif fields[1] in mapped:
            faults.append(f"map {path}:{number} lists {fields[1]} again")
        else:
            mapped[fields[1]] = fields
    built = {row[1]: row for row in rows}
    for name in sorted(set(mapped) - set(built)):
        faults.append(f"map lists {name}, which is not a spare in the DEF")
    for name in sorted(set(built) - set(mapped)):
        faults.append(f"map lacks {name}")
    for name in sorted(set(built) & set(mapped)):
        for column, ours, theirs in zip(header, built[name], mapped[name]):
            if column == "tie_net" and name in used and before_eco:
                continue
            if column in ("x_um", "y_um"):
                try:
                    same = abs(float(ours) - float(theirs)) < 0.0005
                except ValueError:
                    same = False
            else:
                same = ours == theirs
            if not same:
                faults.append(f"map has {name} {column} {theirs}, the DEF {ours}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF of one level")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, macro and partition LEFs")
    parser.add_argument("--kind", choices=("partition", "top"), required=True)
    parser.add_argument("--partitions", nargs="+", default=["fas_slice", "fas_sched"],
                        help="masters of the hardened partitions at the top")
    parser.add_argument("--max-distance", type=float, default=25.0, help="um from any own cell to the spares")
    parser.add_argument("--max-spacing", type=float, default=30.0, help="um from a group to its nearest group")
    parser.add_argument("--used", help="spare instances used by an ECO, one a line; needs --check-map")
    parser.add_argument("--map", help="write the spare cell map (TSV) here, with the used cells marked after an ECO")
    parser.add_argument("--check-map", help="compare this spare cell map with the DEF")
    args = parser.parse_args()

    try:
        if args.used and not args.check_map:
            raise Unreadable("--used needs --check-map, the map from before the ECO or after it, to hold the used "
                             "spares to their masters and places")
        level, faults = check(args)
    except Unreadable as error:
        print(f"FAIL cannot run: {error}")
        print("check_spares: FAIL, cannot run")
        sys.exit(1)
    for fault in faults[:MAX_FAULT_LINES]:
        print(f"FAIL {fault}")
    if len(faults) > MAX_FAULT_LINES:
        print(f"FAIL and {len(faults) - MAX_FAULT_LINES} more")
    if faults:
        print(f"check_spares: {level} FAIL, {len(faults)} fault{'s' if len(faults) > 1 else ''}")
    else:
        print(f"check_spares: {level} PASS")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
