#!/usr/bin/env python3
"""Functional ECO patch: copies the fan-in cones of new and changed registers
from a resynthesized netlist into the routed one, as OpenROAD Tcl edits."""

import argparse
import fnmatch
import gzip
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

REGISTER = re.compile(r"^(DFF|SDF)")
FUNCTION = re.compile(r"^([A-Za-z0-9]+?)x\d+(p\d+)?f?_ASAP7_75t_(R|L|SL)$")


def open_text(path):
    path = str(path)
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    """Output pins of every cell, and their functions, read from Liberty."""
    outputs = defaultdict(set)
    functions = {}
    areas = {}
    for path in paths:
        with open_text(path) as source:
            text = source.read()
        cells = [(m.start(), m.group(1)) for m in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)", text)]
        for index, (start, cell) in enumerate(cells):
            end = cells[index + 1][0] if index + 1 < len(cells) else len(text)
            body = text[start:end]
            area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", body)
            if area:
                areas[cell] = float(area.group(1))
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                rest = body[pin.end():pin.end() + 4000]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", rest)
                following = re.search(r"\b(pin|bus)\s*\(", rest)
                if not direction or (following and following.start() < direction.start()):
                    continue
                if direction.group(1) == "output":
                    outputs[cell].add(pin.group(2))
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", rest)
                    if function and (not following or function.start() < following.start()):
                        functions[(cell, pin.group(2))] = function.group(1)
    return outputs, functions, areas


def python_function(text):
    """A Liberty function as a Python expression on integers of pattern bits."""
    expression = text.replace("*", "&").replace("+", "|").replace("!", "~")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    expression = re.sub(r"\b1\b", "-1", expression)
    return compile(f"({expression}) & mask", text, "eval")


def unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def parse_netlist(path):
    """Instances (master, {pin: net}) and ports of a flat structural netlist."""
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+\S+\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise SystemExit(f"eco_cones: no module in {path}")
    body = module.group(2)
    ports = {}
    widths = {}
    statements = re.split(r";", body)
    instances = {}
    assigns = []
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"^(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
        if declaration:
            kind = declaration.group(1)
            for name in re.split(r",\s*(?=[\\A-Za-z_])", declaration.group(5)):
                name = unescape(name)
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                    widths[name] = (high, low)
                else:
                    bits = [name]
                if kind != "wire":
                    for bit in bits:
                        ports[bit] = kind
            continue
        if statement.startswith("assign"):
            match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            assigns.append((unescape(match.group(1)), unescape(match.group(2))))
            continue
        instance = re.match(r"^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise SystemExit(f"eco_cones: unparsed statement in {path}: {statement[:80]}")
        master, name, connections = instance.group(1), unescape(instance.group(2)), instance.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", connections, re.S):
            value = pin.group(2).strip()
            if not value:
                continue
            if value.startswith("{"):
                elements = [unescape(e) for e in re.split(r",\s*(?=[\\A-Za-z_0-9'])", value[1:-1].strip())]
                for index, element in enumerate(reversed(elements)):
                    pins[f"{pin.group(1)}[{index}]"] = element
            else:
                pins[pin.group(1)] = unescape(value)
        instances[name] = (master, pins)
    return instances, ports, assigns


class Netlist:
    def __init__(self, path, outputs):
        self.path = path
        self.outputs = outputs
        self.instances, self.ports, self.assigns = parse_netlist(path)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if base in outputs.get(master, ()) or pin in outputs.get(master, ()):
                    if net in self.driver:
                        raise SystemExit(f"eco_cones: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for name, kind in self.ports.items():
            if kind == "input":
                self.driver[name] = ("", name)
            else:
                self.loads[name].append(("", name))
        for target, source in self.assigns:
            self.loads[source].append(("", target))

    def master(self, name):
        return self.instances[name][0]


def function(master):
    match = FUNCTION.match(master)
    return match.group(1) if match else master


def is_buffer(master):
    return function(master) == "BUF"


def is_gate(master):
    return FUNCTION.match(master) is not None and not REGISTER.match(master)


class Patterns:
    """Random values of the leaves, in groups of different densities of ones,
    so that wide AND and OR terms toggle too."""

    def __init__(self, seed, group_bits=256, densities=(0.5, 0.75, 0.9, 0.98, 0.25, 0.1, 0.02)):
        self.random = random.Random(seed)
        self.group_bits = group_bits
        self.densities = densities
        self.width = group_bits * len(densities)
        self.mask = (1 << self.width) - 1
        self.values = {}

    def leaf(self, key):
        if key not in self.values:
            value = 0
            for density in self.densities:
                for _ in range(self.group_bits):
                    value = (value << 1) | (self.random.random() < density)
            self.values[key] = value
        return self.values[key]


def simulate(netlist, functions, patterns, leaf_key):
    """Pattern bits of every net: leaves from leaf_key, gates in order."""
    values = {}
    compiled = {}
    for net, (name, pin) in netlist.driver.items():
        key = leaf_key(netlist, name, pin, net)
        if key is not None:
            values[net] = patterns.leaf(key)
    order = []
    waiting = defaultdict(int)
    users = defaultdict(list)
    ready = []
    for name, (master, pins) in netlist.instances.items():
        if not is_gate(master):
            continue
        inputs = [net for pin, net in pins.items() if pin not in netlist.outputs[master]]
        count = 0
        for net in set(inputs):
            if net not in values:
                count += 1
                users[net].append(name)
        waiting[name] = count
        if count == 0:
            ready.append(name)
    while ready:
        name = ready.pop()
        order.append(name)
        master, pins = netlist.instances[name]
        inputs = {pin: values.get(net, 0) for pin, net in pins.items() if pin not in netlist.outputs[master]}
        for pin, net in pins.items():
            if pin in netlist.outputs[master]:
                key = (master, pin)
                if key not in compiled:
                    compiled[key] = python_function(functions[key])
                values[net] = eval(compiled[key], {"mask": patterns.mask}, {"v": inputs})
                for user in users.pop(net, []):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
    stuck = [name for name, count in waiting.items() if count > 0]
    if stuck:
        raise SystemExit(f"eco_cones: {len(stuck)} gates of {netlist.path} are in a loop or undriven, e.g. {stuck[:3]}")
    return values, order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", required=True, help="prefix of the names of new cells and nets")
    parser.add_argument("--tcl", required=True, type=Path, help="edits to write")
    parser.add_argument("--names", required=True, type=Path, help="added, changed and removed cells")
    parser.add_argument("--routed-def", required=True, help="DEF of the routed database, for the cells' places")
    parser.add_argument("--near", nargs="+", required=True,
                        help="prefixes of new registers that are placed beside the routed cells that feed them")
    parser.add_argument("--far-unit", required=True, help="prefix of the routed registers beside which the rest go")
    parser.add_argument("--register-master", required=True, help="flop of the synthesized netlist")
    parser.add_argument("--scan-master", required=True, help="its scan flop in the layout")
    parser.add_argument("--box-density", type=float, default=0.5, help="cell density of the new registers' box")
    parser.add_argument("--box-gap", type=float, default=4.0, help="um between the unit's registers and the box")
    parser.add_argument("--leaf-size", type=int, default=40, help="registers on each new leaf buffer")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--keep-after", nargs="*", default=[],
                        help="flops that keep their successor on the chain, such as a synchronizer's first stage")
    parser.add_argument("--chain-source", required=True, help="INSTANCE/PIN that feeds the top's chain segments")
    args = parser.parse_args()

    outputs, functions, areas = read_liberty(args.liberty)
    routed = Netlist(args.routed, outputs)
    patched = Netlist(args.patched, outputs)
    for netlist in (routed, patched):
        unknown = {m for m, _ in netlist.instances.values() if m not in outputs}
        if unknown:
            raise SystemExit(f"eco_cones: no Liberty for {sorted(unknown)[:5]}")

    # Leaves are the outputs of registers, hardened blocks and input ports,
    # which keep their names in both netlists.
    def leaf_key(netlist, name, pin, net):
        if not name:
            return ("port", pin)
        if not is_gate(netlist.master(name)):
            return ("cell", name, pin)
        return None

    # Two independent sets of patterns
    signatures = []
    for seed in (1, 2):
        patterns = Patterns(seed)
        routed_values, _ = simulate(routed, functions, patterns, leaf_key)
        patched_values, patched_order = simulate(patched, functions, patterns, leaf_key)
        signatures.append((routed_values, patched_values, patterns.mask))

    def patched_signature(net):
        return tuple(values[1].get(net) for values in signatures)

    def routed_signature(net):
        return tuple(values[0].get(net) for values in signatures)

    # Routed nets seen through their repair buffers
    def root(net):
        seen = set()
        while net in routed.driver and net not in seen:
            seen.add(net)
            name, pin = routed.driver[net]
            if not name or not is_buffer(routed.master(name)):
                break
            net = routed.instances[name][1]["A"]
        return net

    # New and changed registers
    new_registers = []
    changed_registers = []
    for name, (master, pins) in sorted(patched.instances.items()):
        if not REGISTER.match(master):
            continue
        if name not in routed.instances:
            new_registers.append(name)
        elif patched_signature(pins["D"]) != routed_signature(routed.instances[name][1]["D"]):
            changed_registers.append(name)
    for name in routed.instances:
        if REGISTER.match(routed.master(name)) and name not in patched.instances:
            raise SystemExit(f"eco_cones: register {name} is gone from the patched netlist")
    for port, kind in patched.ports.items():
        if kind == "output":
            driver = [source for target, source in patched.assigns if target == port]
            net = driver[0] if driver else port
            routed_driver = [source for target, source in routed.assigns if target == port]
            routed_net = routed_driver[0] if routed_driver else port
            if patched_signature(net) != routed_signature(routed_net) and not port.startswith("scan_out"):
                raise SystemExit(f"eco_cones: output {port} changed; this script handles registers only")

    # Cells to add: the whole cones of those registers in the patched netlist,
    # down to registers, hardened blocks and ports. Values of random patterns
    # decide which registers changed, but never stand for a proof that an
    # inner net equals a routed one: a read mux's decode can differ in a case
    # that no pattern hits.
    mapped = {}
    added = []
    stack = [patched.instances[r][1]["D"] for r in new_registers + changed_registers]
    for name in new_registers:
        for pin, net in patched.instances[name][1].items():
            if pin in outputs[patched.master(name)]:
                mapped[net] = f"+{net}"
    while stack:
        net = stack.pop()
        if net in mapped:
            continue
        driver, pin = patched.driver.get(net, (None, None))
        if driver is None:
            raise SystemExit(f"eco_cones: net {net} of the patched netlist has no driver")
        if not driver:
            mapped[net] = root(net)
            continue
        if not is_gate(patched.master(driver)):
            routed_net = routed.instances.get(driver, (None, {}))[1].get(pin)
            if routed_net is None:
                raise SystemExit(f"eco_cones: leaf {driver}/{pin} is not in the routed netlist")
            mapped[net] = root(routed_net)
            continue
        master, pins = patched.instances[driver]
        for output_pin, output_net in pins.items():
            if output_pin in outputs[master]:
                mapped[output_net] = f"+{output_net}"
        added.append(driver)
        stack.extend(input_net for input_pin, input_net in pins.items() if input_pin not in outputs[master])
    added.sort()
    # Routed cells that the changed registers leave without a load
    removed_loads = defaultdict(int)
    for name in changed_registers:
        removed_loads[routed.instances[name][1]["D"]] += 1
    used = set()
    for name in added + new_registers:
        master, pins = patched.instances[name]
        for pin, net in pins.items():
            if pin not in outputs[master] and pin != "CLK" and not mapped[net].startswith("+"):
                used.add(mapped[net])
    # A routed gate is dead when every load of each of its outputs is a dead
    # gate or a changed register's D pin, and no new cell reads it.
    released = {(name, "D") for name in changed_registers}
    removed = []
    removed_set = set()

    def dead(net):
        if net in used or net in routed.ports:
            return False
        return all(load in released or load[0] in removed_set for load in routed.loads.get(net, []))

    stack = list(removed_loads)
    while stack:
        net = stack.pop()
        if net not in routed.driver or not dead(net):
            continue
        name, _ = routed.driver[net]
        if not name or name in removed_set:
            continue
        master, pins = routed.instances[name]
        if REGISTER.match(master) or not FUNCTION.match(master):
            continue
        if not all(dead(n) for p, n in pins.items() if p in outputs[master]):
            continue
        removed.append(name)
        removed_set.add(name)
        for pin, input_net in pins.items():
            if pin not in outputs[master]:
                stack.append(input_net)

    # The edited netlist must compute what the patched one does at every
    # register and output, on both sets of patterns.
    edited = Netlist.__new__(Netlist)
    edited.path = "the edited netlist"
    edited.outputs = outputs
    edited.ports = routed.ports
    edited.assigns = routed.assigns
    edited.instances = {name: value for name, value in routed.instances.items() if name not in removed_set}

    def edited_net(net):
        target = mapped[net]
        return f"new:{net}" if target.startswith("+") else target

    for name in added + new_registers:
        master, pins = patched.instances[name]
        edited.instances[f"new:{name}"] = (master, {pin: edited_net(net) for pin, net in pins.items() if pin != "CLK"})
    for name in changed_registers:
        master, pins = edited.instances[name]
        edited.instances[name] = (master, dict(pins, D=edited_net(patched.instances[name][1]["D"])))
    edited.driver = {}
    edited.loads = defaultdict(list)
    for name, (master, pins) in edited.instances.items():
        for pin, net in pins.items():
            if pin in outputs[master]:
                edited.driver[net] = (name, pin)
    for name, kind in edited.ports.items():
        if kind == "input":
            edited.driver[name] = ("", name)

    def edited_leaf(netlist, name, pin, net):
        if name.startswith("new:") and REGISTER.match(netlist.master(name)):
            return ("cell", name[4:], pin)
        return leaf_key(netlist, name, pin, net)

    for seed in (1, 2):
        patterns = Patterns(seed)
        edited_values, _ = simulate(edited, functions, patterns, edited_leaf)
        patched_values, _ = simulate(patched, functions, patterns, leaf_key)
        for name, (master, pins) in patched.instances.items():
            if not REGISTER.match(master):
                continue
            here = f"new:{name}" if name in new_registers else name
            if edited_values.get(edited.instances[here][1]["D"]) != patched_values.get(pins["D"]):
                raise SystemExit(f"eco_cones: the edited netlist differs from the patched one at {name}/D")
        for target, source in routed.assigns:
            patched_source = dict(patched.assigns).get(target, target)
            if not target.startswith("scan_out") and edited_values.get(source) != patched_values.get(patched_source):
                raise SystemExit(f"eco_cones: the edited netlist differs from the patched one at {target}")
    print("eco_cones: the edited netlist matches the patched one at every register, on both sets of patterns")

    # Where the routed cells are
    positions, dbu = read_def_positions(args.routed_def)
    tree = defaultdict(list)
    for net in routed.driver:
        tree[root(net)].append(net)

    def driver_position(net):
        name, _ = routed.driver.get(net, ("", ""))
        return positions.get(name)

    # Groups: cells that serve only the new registers beside the plane pins
    # are placed there, the rest beside the management slave.
    owners = defaultdict(set)
    added_set = set(added)
    for register in new_registers + changed_registers:
        stack = [patched.instances[register][1]["D"]]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or not mapped.get(net, "").startswith("+"):
                continue
            seen.add(net)
            name, _ = patched.driver[net]
            if name in added_set:
                owners[name].add(register)
                master, pins = patched.instances[name]
                stack.extend(n for p, n in pins.items() if p not in outputs[master])
    def group(name):
        registers = owners[name] if name in added_set else {name}
        if all(any(r.startswith(prefix) for prefix in args.near) for r in registers):
            return "near"
        if registers <= set(changed_registers):
            return "changed"
        return "far"

    # Start each new cell at the middle of its routed neighbours on nets of
    # few pins, then average over the new neighbours of its own group.
    new_cells = added + new_registers
    neighbours = defaultdict(list)
    anchors = defaultdict(list)
    by_net = defaultdict(list)
    for name in new_cells:
        master, pins = patched.instances[name]
        for pin, net in pins.items():
            if pin == "CLK":
                continue
            target = mapped[net]
            if target.startswith("+"):
                by_net[net].append(name)
            elif len(tree[target]) <= 2 and len(routed.loads.get(target, [])) <= 8:
                for other in [routed.driver.get(target, ("", ""))[0]] + [n for n, _ in routed.loads.get(target, [])]:
                    if other in positions:
                        anchors[name].append(positions[other])
    for net, names in by_net.items():
        for name in names:
            neighbours[name].extend(other for other in names if other != name and group(other) == group(name))
    unit = [positions[name] for name in routed.instances
            if name.startswith(args.far_unit) and REGISTER.match(routed.master(name)) and name in positions]
    if not unit:
        raise SystemExit(f"eco_cones: no routed register of {args.far_unit}")
    starts = {"far": (sum(x for x, _ in unit) / len(unit), sum(y for _, y in unit) / len(unit))}
    starts["changed"] = starts["far"]
    near_points = [point for name in new_cells if group(name) == "near" for point in anchors[name]]
    starts["near"] = (sum(x for x, _ in near_points) / len(near_points), sum(y for _, y in near_points) / len(near_points)) \
        if near_points else starts["far"]
    place = {name: (sum(x for x, _ in anchors[name]) / len(anchors[name]), sum(y for _, y in anchors[name]) / len(anchors[name]))
             if anchors[name] else starts[group(name)] for name in new_cells}
    for _ in range(40):
        moved = {}
        for name in new_cells:
            points = anchors[name] + [place[other] for other in neighbours[name]]
            moved[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)) if points else place[name]
        place = moved

    # The new registers and their cones go into a free box east of the unit,
    # at half density, keeping the order that the averaging gave them.
    far = [name for name in new_cells if group(name) == "far"]
    if far:
        area = sum(areas.get(args.scan_master if name in new_registers else patched.master(name), 0.5) for name in far)
        side = (area / args.box_density) ** 0.5
        # the unit's east edge, past a few registers that sit apart
        left = sorted(x for x, _ in unit)[int(0.95 * (len(unit) - 1))] + args.box_gap
        bottom = starts["far"][1] - side / 2
        by_x = sorted(far, key=lambda n: place[n][0])
        by_y = sorted(far, key=lambda n: place[n][1])
        spread = {}
        for rank, name in enumerate(by_x):
            spread[name] = [left + side * (rank + 0.5) / len(far), 0.0]
        for rank, name in enumerate(by_y):
            spread[name][1] = bottom + side * (rank + 0.5) / len(far)
        for name in far:
            place[name] = tuple(spread[name])
        print(f"eco_cones: {len(far)} cells of the new registers in a box of {side:.1f} um at x {left:.1f}, y {bottom:.1f}")

    # Loads of routed nets join the nearest net of the buffer tree
    def nearest_tree_net(target, point):
        best = target
        best_distance = None
        for net in tree[target]:
            position = driver_position(net)
            if position is None or routed.driver[net][0] in removed_set:
                continue
            distance = abs(position[0] - point[0]) + abs(position[1] - point[1])
            if best_distance is None or distance < best_distance:
                best, best_distance = net, distance
        return best

    prefix = args.prefix
    new_net = {}
    # A new register takes its RTL name, with the brackets escaped as the
    # database holds the routed registers' names; unescaped, a reader of the
    # DEF or SPEF takes them for bus indices and loses the cell's pins.
    cell_name = {name: f"{prefix}{re.sub(r'[^A-Za-z0-9_]', '_', name)}" if name in added_set
                 else name.replace("[", "\\[").replace("]", "\\]") for name in new_cells}

    def net_ref(net, point=None):
        target = mapped[net]
        if target.startswith("+"):
            if net not in new_net:
                new_net[net] = f"{prefix}net_{len(new_net)}"
            return f"[$block findNet {{{new_net[net]}}}]"
        if point is not None:
            target = nearest_tree_net(target, point)
        if target in routed.driver and routed.driver[target][0] in removed_set:
            raise SystemExit(f"eco_cones: {net} would be read from {target}, whose driver is removed")
        return f"[$block findNet {{{target}}}]"

    def location(point):
        return f"{int(round(point[0] * dbu))} {int(round(point[1] * dbu))}"

    # Routed registers, for clocks and scan enables
    routed_registers = [name for name in routed.instances if REGISTER.match(routed.master(name)) and name in positions]

    def nearest_register(point):
        return min(routed_registers, key=lambda name: abs(positions[name][0] - point[0]) + abs(positions[name][1] - point[1]))

    lines = ["# generated by scripts/eco_cones.py", "set block [ord::get_db_block]", "set db [ord::get_db]", ""]
    lines.append("# cells left without a load")
    for name in removed:
        lines.append(f"odb::dbInst_destroy [$block findInst {{{name}}}]")

    body = []
    for name in new_cells:
        master, pins = patched.instances[name]
        if name in new_registers:
            if master != args.register_master:
                raise SystemExit(f"eco_cones: new register {name} is a {master}, not a {args.register_master}")
            master = args.scan_master
        body.append(f"set inst [odb::dbInst_create $block [$db findMaster {master}] {{{cell_name[name]}}}]")
        body.append(f"$inst setLocation {location(place[name])}")
        body.append("$inst setPlacementStatus PLACED")
        for pin, net in sorted(pins.items()):
            if pin == "CLK" and name in new_registers:
                continue
            body.append(f"[$inst findITerm {pin}] connect {net_ref(net, place[name])}")
        if name in new_registers:
            scan_enable = routed.instances[nearest_register(place[name])][1]["SE"]
            body.append(f"[$inst findITerm SE] connect [$block findNet {{{scan_enable}}}]")

    # Clocks: a new register near the routed ones joins the leaf of the
    # nearest; the others get leaf buffers of their own, each on the parent
    # net of the nearest routed leaf buffer.
    clock_lines = []
    clock_buffers = []
    near_registers = [name for name in new_registers if group(name) == "near"]
    far_registers = [name for name in new_registers if group(name) == "far"]
    for name in near_registers:
        leaf = routed.instances[nearest_register(place[name])][1]["CLK"]
        clock_lines.append(f"[[$block findInst {{{name}}}] findITerm CLK] connect [$block findNet {{{leaf}}}]")
    # The far registers' leaf buffers hang on a branch buffer of their own,
    # a copy of the branch above the nearest routed leaf, so that each
    # routed clock net gains one pin at most.
    band = 10.0
    ordered = sorted(far_registers, key=lambda n: (int(place[n][0] // band), place[n][1] if int(place[n][0] // band) % 2 == 0 else -place[n][1]))
    clusters = max(1, -(-len(ordered) // args.leaf_size))
    if ordered:
        middle = (sum(place[n][0] for n in ordered) / len(ordered), sum(place[n][1] for n in ordered) / len(ordered))
        leaf_net = routed.instances[nearest_register(middle)][1]["CLK"]
        leaf_buffer, _ = routed.driver[leaf_net]
        leaf_master, leaf_pins = routed.instances[leaf_buffer]
        branch_buffer, _ = routed.driver[leaf_pins["A"]]
        branch_master, branch_pins = routed.instances[branch_buffer]
        if not is_buffer(branch_master) or not is_buffer(leaf_master):
            raise SystemExit(f"eco_cones: the clock above {leaf_net} is not two buffers")
        branch = f"{prefix}clock_branch"
        clock_buffers.append(f"{prefix}clock_buffer_branch")
        clock_lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {branch_master}] {{{prefix}clock_buffer_branch}}]")
        clock_lines.append(f"$inst setLocation {location(middle)}")
        clock_lines.append("$inst setPlacementStatus PLACED")
        clock_lines.append(f"[$inst findITerm A] connect [$block findNet {{{branch_pins['A']}}}]")
        clock_lines.append(f"set net [odb::dbNet_create $block {{{branch}}}]")
        clock_lines.append("$net setSigType CLOCK")
        clock_lines.append("[$inst findITerm Y] connect $net")
    for index in range(clusters):
        members = ordered[index * len(ordered) // clusters:(index + 1) * len(ordered) // clusters]
        if not members:
            continue
        middle = (sum(place[n][0] for n in members) / len(members), sum(place[n][1] for n in members) / len(members))
        buffer = f"{prefix}clock_buffer_{index}"
        net = f"{prefix}clock_{index}"
        clock_buffers.append(buffer)
        clock_lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {leaf_master}] {{{buffer}}}]")
        clock_lines.append(f"$inst setLocation {location(middle)}")
        clock_lines.append("$inst setPlacementStatus PLACED")
        clock_lines.append(f"[$inst findITerm A] connect [$block findNet {{{branch}}}]")
        clock_lines.append(f"set net [odb::dbNet_create $block {{{net}}}]")
        clock_lines.append("$net setSigType CLOCK")
        clock_lines.append("[$inst findITerm Y] connect $net")
        for name in members:
            clock_lines.append(f"[[$block findInst {{{name}}}] findITerm CLK] connect $net")

    # Scan: each group of new registers goes into the top's segment of one
    # chain, between the two consecutive flops that it lengthens least.
    scan_lines, chain_lengths, scan_changed = plan_scan(routed, positions, root, place, near_registers, ordered,
                                                       args.chains, args.chain_source, cell_name, args.keep_after)

    lines.append("")
    lines.append("# new nets")
    for net in sorted(new_net.values()):
        lines.append(f"odb::dbNet_create $block {{{net}}}")
    lines.append("")
    lines.append("# new cells, placed beside their neighbours")
    lines.extend(body)
    lines.append("")
    lines.append("# changed registers")
    for name in changed_registers:
        d = patched.instances[name][1]["D"]
        lines.append(f"set iterm [[$block findInst {{{name}}}] findITerm D]")
        lines.append("$iterm disconnect")
        lines.append(f"$iterm connect {net_ref(d, positions.get(name))}")
    lines.append("")
    lines.append("# clocks of the new registers")
    lines.extend(clock_lines)
    lines.append("")
    lines.append("# scan")
    lines.extend(scan_lines)
    for chain, length in sorted(chain_lengths.items()):
        lines.append(f'puts "scan: top chain {chain} holds {length} flops"')
    lines.append("")
    lines.append("# nets left with no connection")
    lines.append("foreach net [$block getNets] {")
    lines.append("  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {")
    lines.append("    odb::dbNet_destroy $net")
    lines.append("  }")
    lines.append("}")
    args.tcl.write_text("\n".join(lines) + "\n")

    with open(args.names, "w") as out:
        out.write("# generated by scripts/eco_cones.py\n")
        for kind, names in (("added", [cell_name[n] for n in added]), ("register", new_registers),
                            ("clock", clock_buffers), ("changed", changed_registers), ("scan", scan_changed),
                            ("removed", removed)):
            for name in names:
                out.write(f"{kind} {name}\n")
    print(f"eco_cones: {len(new_registers)} new registers, {len(changed_registers)} changed, "
          f"{len(added)} gates added, {len(removed)} removed, {len(new_net)} new nets, "
          f"{len(clock_buffers)} leaf buffers, scan successors changed {len(scan_changed)}")
    return 0


def read_def_positions(path):
    """Origins of the placed components of a DEF, in microns."""
    positions = {}
    dbu = 1000
    with open(path) as source:
        in_components = False
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\+\s+(PLACED|FIXED|LOCKED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    positions[name] = (int(match.group(3)) / dbu, int(match.group(4)) / dbu)
    if not positions:
        raise SystemExit(f"eco_cones: no placed component in {path}")
    return positions, dbu


def plan_scan(routed, positions, root, place, near_registers, far_registers, chains, chain_source, cell_name, keep_after):
    """Connections that put the new registers into the top's chain segments."""
    def position(name):
        return place.get(name) or positions[name]

    def distance(a, b):
        return abs(position(a)[0] - position(b)[0]) + abs(position(a)[1] - position(b)[1])

    # Each chain from the scheduler's scan output, through SI and QN
    source_instance, source_pin = chain_source.split("/")
    successor = {}
    for name, (master, pins) in routed.instances.items():
        if REGISTER.match(master) and "SI" in pins:
            driver = routed.driver.get(root(pins["SI"]))
            if driver:
                successor.setdefault(driver, []).append(name)
    segments = {}
    for chain in range(chains):
        start = (source_instance, f"{source_pin}[{chain}]")
        flops = []
        current = start
        while True:
            following = [n for n in successor.get(current, []) if n not in flops]
            if not following:
                break
            if len(following) > 1:
                raise SystemExit(f"eco_cones: chain {chain} forks after {current}")
            flops.append(following[0])
            current = (following[0], "QN")
        if not flops:
            raise SystemExit(f"eco_cones: no top flop on chain {chain}")
        segments[chain] = flops

    # Groups: each new register near the routed flops alone, the others cut
    # into one run for each chain
    groups = [[name] for name in near_registers]
    for chain in range(chains):
        run = far_registers[chain * len(far_registers) // chains:(chain + 1) * len(far_registers) // chains]
        if run:
            groups.append(run)
    lines = []
    changed = []
    used_chains = defaultdict(int)
    for run in groups:
        best = None
        for chain, flops in segments.items():
            for index in range(len(flops) - 1):
                a, b = flops[index], flops[index + 1]
                if any(fnmatch.fnmatchcase(a, pattern) for pattern in keep_after):
                    continue
                cost = distance(a, run[0]) + distance(run[-1], b) - distance(a, b)
                if len(run) > 1:
                    cost += 1000.0 * used_chains[chain]
                if best is None or cost < best[0]:
                    best = (cost, chain, index)
        _, chain, index = best
        used_chains[chain] += len(run) > 1
        flops = segments[chain]
        following = flops[index + 1]
        si_net = routed.instances[following][1]["SI"] if following in routed.instances else None
        if following in routed.instances:
            changed.append(following)
            lines.append(f"set iterm [[$block findInst {{{following}}}] findITerm SI]")
            lines.append("$iterm disconnect")
            previous_net = f"[$block findNet {{{si_net}}}]"
        else:
            lines.append(f"set iterm [[$block findInst {{{following}}}] findITerm SI]")
            lines.append("set previous_net [$iterm getNet]")
            lines.append("$iterm disconnect")
            previous_net = "$previous_net"
        for name in run:
            lines.append(f"set inst [$block findInst {{{cell_name[name]}}}]")
            lines.append(f"[$inst findITerm SI] connect {previous_net}")
            lines.append(f"set previous_net [[$inst findITerm QN] getNet]")
            previous_net = "$previous_net"
        lines.append(f"[[$block findInst {{{following}}}] findITerm SI] connect $previous_net")
        segments[chain] = flops[:index + 1] + run + flops[index + 1:]
    return lines, {chain: len(flops) for chain, flops in segments.items()}, changed


if __name__ == "__main__":
    sys.exit(main())
