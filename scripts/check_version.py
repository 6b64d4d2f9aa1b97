#!/usr/bin/env python3
"""Trace read-data bits 7 to 0 of the top's netlist back to their version cells, or to the partner ties of flipped bits."""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import placed_box, read_def, read_lef  # noqa: E402

VERSION = 0x01
BITS = range(7, -1, -1)
READ_DATA = "ahb_hrdata"
CELL_NAME = "u_ahb.u_version.gen_bit[{bit}].gen_tie.u_cell"
PARTNER_NAME = "version_partner_{bit}"

# Kit cells: outputs by pin name, registers and ties by master
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "SN", "CON"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
TIES = {"TIEHI": 1, "TIELO": 0}

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.#=])
""", re.X | re.S)


class Unreadable(Exception):
    pass


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Unreadable(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        if kind == "escaped":
            tokens.append(("name", match.group()[1:]))
        elif kind not in ("space", "comment", "attribute"):
            tokens.append((kind, match.group()))
        position = match.end()
    return tokens


def tie_value(master):
    for prefix, value in TIES.items():
        if master.startswith(prefix):
            return value
    return None


class Netlist:
    """One module of a structural netlist, with the driver of every net bit."""

    def __init__(self, path, top):
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"cannot read {path} ({error.strerror})")
        self.path = path
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.boundary = {}
        tokens = tokenize(text, path)
        modules = self.split_modules(tokens)
        if top not in modules:
            raise Unreadable(f"no module {top} in {path}")
        self.read_module(modules[top])

    def split_modules(self, tokens):
        modules = {}
        index = 0
        while index < len(tokens):
            if tokens[index] != ("name", "module"):
                raise Unreadable(f"{self.path}: {tokens[index][1]} outside a module")
            end = index
            while end < len(tokens) and tokens[end] != ("name", "endmodule"):
                end += 1
            if end == len(tokens):
                raise Unreadable(f"{self.path}: module {tokens[index + 1][1]} has no endmodule")
            modules[tokens[index + 1][1]] = tokens[index + 2:end]
            index = end + 1
        return modules

    def read_module(self, tokens):
        statements = []
        current = []
        for token in tokens:
            if token == ("symbol", ";"):
                statements.append(current)
                current = []
            else:
                current.append(token)
        if current:
            raise Unreadable(f"{self.path}: statement without ; before endmodule")

        # Header: a list of names, or declarations of ANSI ports
        header = statements.pop(0)
        if header and header[0] == ("symbol", "("):
            inner = header[1:-1]
            if any(value in ("input", "output", "inout") for _, value in inner):
                for part in self.split_list(inner):
                    self.declare(part)

        # Declarations first, so that a bus named whole expands to its bits
        others = []
        for statement in statements:
            if statement and statement[0][1] in DECLARATIONS:
                self.declare(statement)
            elif statement:
                others.append(statement)
        for statement in others:
            if statement[0][1] == "assign":
                self.read_assign(statement)
            else:
                self.read_instance(statement)

    def split_list(self, tokens):
        parts, current, depth = [], [], 0
        for kind, value in tokens:
            if kind == "symbol" and value in "([{":
                depth += 1
            elif kind == "symbol" and value in ")]}":
                depth -= 1
            if (kind, value) == ("symbol", ",") and depth == 0:
                parts.append(current)
                current = []
            else:
                current.append((kind, value))
        if current:
            parts.append(current)
        return parts

    def declare(self, statement):
        kind = statement[0][1]
        rest = [token for token in statement[1:] if token[1] not in ("wire", "reg", "logic", "signed")]
        bounds = None
        if rest and rest[0] == ("symbol", "["):
            if len(rest) < 5 or rest[2] != ("symbol", ":") or rest[4] != ("symbol", "]"):
                raise Unreadable(f"{self.path}: cannot read the range of {kind} {self.text(statement)}")
            bounds = (int(rest[1][1]), int(rest[3][1]))
            rest = rest[5:]
        for part in self.split_list(rest):
            if len(part) != 1 or part[0][0] != "name":
                raise Unreadable(f"{self.path}: cannot read {kind} {self.text(part)}")
            name = part[0][1]
            if bounds:
                self.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                for bit in self.bits_of(name):
                    self.ports[bit] = kind
            if kind in ("supply0", "supply1"):
                for bit in self.bits_of(name):
                    self.driver[bit] = ("constant", kind[-1])

    def bits_of(self, name):
        if name not in self.ranges:
            return [(name, None)]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [(name, index) for index in range(high, low + step, step)]

    @staticmethod
    def text(tokens):
        return " ".join(value for _, value in tokens)[:80]

    def expression(self, tokens):
        """Bits of an expression, most significant first: (name, index) or a constant '0', '1', 'x'."""
        bits, rest = self.primary(tokens)
        if rest:
            raise Unreadable(f"{self.path}: cannot read the expression {self.text(tokens)}")
        return bits

    def primary(self, tokens):
        if not tokens:
            raise Unreadable(f"{self.path}: empty expression")
        kind, value = tokens[0]
        if kind == "name":
            rest = tokens[1:]
            if rest and rest[0] == ("symbol", "["):
                close = next((i for i, token in enumerate(rest) if token == ("symbol", "]")), None)
                inside = rest[1:close] if close else []
                if not inside or any(token[0] not in ("number", "symbol") for token in inside):
                    raise Unreadable(f"{self.path}: cannot read the select {self.text(tokens[:6])}")
                numbers = [int(token[1]) for token in inside if token[0] == "number"]
                if len(numbers) == 1:
                    return [(value, numbers[0])], rest[close + 1:]
                high, low = numbers
                step = -1 if high >= low else 1
                return [(value, index) for index in range(high, low + step, step)], rest[close + 1:]
            return self.bits_of(value), rest
        if kind == "number":
            return self.constant(value), tokens[1:]
        if value == "{":
            bits = []
            rest = tokens[1:]
            if len(rest) > 1 and rest[0][0] == "number" and rest[1] == ("symbol", "{"):
                count = int(rest[0][1])
                inner, rest = self.primary(rest[1:])
                if not rest or rest[0] != ("symbol", "}"):
                    raise Unreadable(f"{self.path}: cannot read the replication {self.text(tokens[:8])}")
                return inner * count, rest[1:]
            while True:
                part, rest = self.primary(rest)
                bits.extend(part)
                if rest and rest[0] == ("symbol", ","):
                    rest = rest[1:]
                    continue
                if rest and rest[0] == ("symbol", "}"):
                    return bits, rest[1:]
                raise Unreadable(f"{self.path}: cannot read the concatenation {self.text(tokens[:8])}")
        raise Unreadable(f"{self.path}: cannot read the expression {self.text(tokens)}")

    def constant(self, text):
        if "'" not in text:
            return [str(bit) for bit in format(int(text), "032b")]
        width, value = text.split("'")
        value = value.lstrip("sS")
        base, digits = value[0].lower(), value[1:].replace("_", "")
        if base == "d":
            digits = format(int(digits), "b")
            base = "b"
        per_digit = {"b": 1, "o": 3, "h": 4}[base]
        bits = []
        for digit in digits:
            if digit.lower() in "xz?":
                bits.extend(["x"] * per_digit)
            else:
                bits.extend(format(int(digit, 16), f"0{per_digit}b"))
        width = int(width) if width else max(len(bits), 32)
        bits = ["0"] * max(0, width - len(bits)) + bits
        return bits[-width:]

    def set_driver(self, bit, source):
        if bit in self.driver:
            raise Unreadable(f"{self.path}: net {self.bit_name(bit)} has two drivers")
        self.driver[bit] = source

    @staticmethod
    def bit_name(bit):
        name, index = bit
        return name if index is None else f"{name}[{index}]"

    def read_assign(self, statement):
        for part in self.split_list(statement[1:]):
            equal = part.index(("symbol", "=")) if ("symbol", "=") in part else None
            if equal is None:
                raise Unreadable(f"{self.path}: cannot read assign {self.text(part)}")
            targets = self.expression(part[:equal])
            sources = self.expression(part[equal + 1:])
            sources = ["0"] * max(0, len(targets) - len(sources)) + sources[-len(targets):]
            for target, source in zip(targets, sources):
                if isinstance(target, str):
                    raise Unreadable(f"{self.path}: assign to a constant in {self.text(part)}")
                self.set_driver(target, ("assign", source))
                self.loads[source].append(("assign", target))

    def read_instance(self, statement):
        master = statement[0][1]
        rest = statement[1:]
        if rest and rest[0] == ("symbol", "#"):
            depth, index = 0, 1
            for index, token in enumerate(rest[1:], 1):
                depth += token == ("symbol", "(")
                depth -= token == ("symbol", ")")
                if depth == 0:
                    break
            rest = rest[index + 1:]
        if len(rest) < 3 or rest[0][0] != "name" or rest[1] != ("symbol", "(") or rest[-1] != ("symbol", ")"):
            raise Unreadable(f"{self.path}: cannot read the statement {self.text(statement)}")
        name = rest[0][1]
        if name in self.instances:
            raise Unreadable(f"{self.path}: two instances named {name}")
        pins = {}
        for part in self.split_list(rest[2:-1]):
            if len(part) < 4 or part[0] != ("symbol", ".") or part[1][0] != "name" \
                    or part[2] != ("symbol", "(") or part[-1] != ("symbol", ")"):
                raise Unreadable(f"{self.path}: instance {name} has a connection by position or one that "
                                 f"cannot be read: {self.text(part)}")
            inner = part[3:-1]
            pins[part[1][1]] = self.expression(inner) if inner else []
        self.instances[name] = (master, pins)

        kit = bool(KIT_CELL.search(master))
        for pin, bits in pins.items():
            if kit and len(bits) > 1:
                raise Unreadable(f"{self.path}: pin {pin} of {name} ({master}) takes {len(bits)} bits")
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if not kit:
                    self.boundary.setdefault(bit, name)
                    self.loads[bit].append(("cell", name, pin))
                elif pin in OUTPUT_PINS:
                    self.set_driver(bit, ("cell", name, pin))
                else:
                    self.loads[bit].append(("cell", name, pin))

    def fan_out(self, start):
        """Register pins, output ports and macros that the net bits reach through kit logic."""
        reached = set()
        seen = set()
        stack = list(start)
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if self.ports.get(bit) == "output":
                reached.add(f"port {self.bit_name(bit)}")
            for load in self.loads.get(bit, ()):
                if load[0] == "assign":
                    stack.append(load[1])
                    continue
                name, pin = load[1], load[2]
                master, pins = self.instances[name]
                if not KIT_CELL.search(master):
                    reached.add(f"macro {name}")
                elif SEQUENTIAL.match(master):
                    reached.add(f"{name}/{pin}")
                else:
                    for output, bits in pins.items():
                        if output in OUTPUT_PINS:
                            stack.extend(bits)
        return reached

    def fan_in(self, start):
        """Cells behind the net bits, through kit logic, stopping at registers, ties, ports and macros."""
        logic, ties, registers, leaves = set(), set(), set(), set()
        seen = set()
        stack = list(start)
        while stack:
            bit = stack.pop()
            if isinstance(bit, str):
                leaves.add(f"constant {bit}")
                continue
            if bit in seen:
                continue
            seen.add(bit)
            source = self.driver.get(bit)
            if source is None:
                if bit in self.boundary:
                    leaves.add(f"macro {self.boundary[bit]}")
                elif self.ports.get(bit) == "input":
                    leaves.add(f"port {self.bit_name(bit)}")
                else:
                    leaves.add(f"undriven {self.bit_name(bit)}")
                continue
            if source[0] == "constant":
                leaves.add(f"constant {source[1]}")
            elif source[0] == "assign":
                stack.append(source[1])
            else:
                name = source[1]
                master, pins = self.instances[name]
                if tie_value(master) is not None:
                    ties.add(name)
                elif SEQUENTIAL.match(master):
                    registers.add(name)
                else:
                    logic.add(name)
                    for pin, bits in pins.items():
                        if pin not in OUTPUT_PINS:
                            stack.extend(bits)
        return logic, ties, registers, leaves


def check_netlist(netlist, version):
    """Lines of (bit, register, driver, detail, passed) for read-data bits 7 to 0."""
    cells = {bit: CELL_NAME.format(bit=bit) for bit in BITS}
    partners = {bit: PARTNER_NAME.format(bit=bit) for bit in BITS}
    owners = {name: bit for bit, name in list(cells.items()) + list(partners.items())}
    results = []
    for bit in BITS:
        cell, partner = cells[bit], partners[bit]
        port = (READ_DATA, bit)
        if netlist.ports.get(port) != "output":
            raise Unreadable(f"{netlist.path}: no output port {READ_DATA}[{bit}]")
        _, _, registers, _ = netlist.fan_in([port])
        if len(registers) != 1:
            found = ", ".join(sorted(registers)) or "none"
            results.append((bit, "", cell, f"{len(registers)} registers drive {READ_DATA}[{bit}]: {found}", False))
            continue
        register = registers.pop()
        data = netlist.instances[register][1].get("D")
        if not data:
            results.append((bit, register, cell, "register without a net on D", False))
            continue
        logic, ties, _, leaves = netlist.fan_in(data)
        cone = f"{len(logic)} cells, {len(ties)} ties"
        constants = sorted(leaf for leaf in leaves if leaf.startswith("constant"))
        if constants:
            cone += ", " + ", ".join(constants)

        # Either tie of the pair may drive the bit, the other stays open
        expected = "TIEHI" if (version >> bit) & 1 else "TIELO"
        pair = [name for name in (cell, partner) if name in netlist.instances]
        drivers = [name for name in pair if name in ties]
        others = sorted({owners[name] for name in ties if name in owners and name not in (cell, partner)})
        if cell not in netlist.instances:
            results.append((bit, register, cell, f"missing; the cone of D has {cone}", False))
            continue
        if not drivers:
            results.append((bit, register, cell, f"not in the cone of D ({cone}), nor is {partner}", False))
            continue
        if others:
            listed = ", ".join(str(other) for other in others)
            results.append((bit, register, cell, f"the cone of D also holds the version cells of bits {listed}", False))
            continue
        if len(drivers) == 2:
            results.append((bit, register, cell, f"{cell} and {partner} are both in the cone of D", False))
            continue
        driver = drivers[0]
        role = "version cell" if driver == cell else "partner"
        master, pins = netlist.instances[driver]
        if tie_value(master) != (version >> bit) & 1:
            results.append((bit, register, driver, f"{role} {master} drives it, not {expected}", False))
            continue
        idle = next((name for name in pair if name != driver), None)
        idle_nets = [netlist.bit_name(net) for pin, nets in netlist.instances[idle][1].items()
                     if pin in OUTPUT_PINS for net in nets if not isinstance(net, str)] if idle else []
        if idle_nets:
            results.append((bit, register, driver, f"{role} {master} drives it, and {idle} drives "
                            f"{', '.join(idle_nets)}, where its output must be open", False))
            continue
        output = [net for pin, nets in pins.items() if pin in OUTPUT_PINS for net in nets]
        elsewhere = sorted(netlist.fan_out(output) - {f"{register}/D"})
        if elsewhere:
            listed = ", ".join(elsewhere[:3]) + (f" and {len(elsewhere) - 3} more" if len(elsewhere) > 3 else "")
            results.append((bit, register, driver, f"its net also reaches {listed}", False))
            continue
        open_note = f", {idle} open" if idle else ""
        results.append((bit, register, driver, f"{role} {master} in the cone of D ({cone}) "
                        f"and nothing else{open_note}", True))
    return results


def check_partners(def_path, lef_paths, version, drivers):
    """Lines of (bit, place, partner, detail, passed) for the version cells and their partners in a DEF."""
    try:
        masters = read_lef(lef_paths)["masters"]
    except (OSError, AttributeError, ValueError) as error:
        raise Unreadable(f"cannot read the LEF files ({error})")
    try:
        design = read_def(def_path)
    except OSError as error:
        raise Unreadable(f"cannot read {def_path} ({error.strerror})")
    except (AttributeError, ValueError):
        raise Unreadable(f"cannot read the UNITS or DIEAREA of {def_path}")
    components = design["components"]
    nets_of = defaultdict(list)
    for net, connections in design["nets"].items():
        for owner, _ in connections:
            nets_of[owner].append(net.replace("\\", ""))

    def box(name):
        component = components[name]
        if component["master"] not in masters:
            raise Unreadable(f"no LEF for {component['master']}")
        return placed_box(component, masters[component["master"]])[0]

    results = []
    rows = []
    for bit in BITS:
        cell = CELL_NAME.format(bit=bit)
        partner = PARTNER_NAME.format(bit=bit)
        expected = "TIEHI" if (version >> bit) & 1 else "TIELO"
        if cell not in components or components[cell]["status"] == "UNPLACED":
            results.append((bit, "", partner, f"{cell} missing or not placed", False))
            continue
        for name in (cell, partner):
            if name in components:
                corner = box(name)
                rows.append(f"{bit}\t{(version >> bit) & 1}\t{'version' if name == cell else 'partner'}\t{name}\t"
                            f"{components[name]['master']}\t{corner[0]:.3f}\t{corner[1]:.3f}\t{components[name].get('orient', '-')}")
        here = box(cell)
        place = f"({here[0]:.3f}, {here[1]:.3f})"
        if partner not in components:
            results.append((bit, place, partner, "missing", False))
            continue
        component = components[partner]
        there = box(partner)
        touching = abs(here[2] - there[0]) < 1e-6 or abs(there[2] - here[0]) < 1e-6
        problems = []

        # Opposite polarities, one row, abutting, both fixed
        cell_value = tie_value(components[cell]["master"])
        opposite = {1: "TIELO", 0: "TIEHI"}.get(cell_value)
        if opposite is None:
            problems.append(f"{cell} is {components[cell]['master']}, not a tie")
        elif not component["master"].startswith(opposite):
            problems.append(f"{component['master']}, not {opposite}")
        if abs(here[1] - there[1]) > 1e-6:
            problems.append(f"in another row, at y {there[1]:.3f}")
        elif not touching:
            problems.append(f"not beside it, at x {there[0]:.3f}")
        for name in (cell, partner):
            if components[name]["status"] != "FIXED":
                problems.append(f"{'the version cell' if name == cell else 'the partner'} is {components[name]['status']}")

        # Exactly one of the two on a net, of the bit's value
        on = [name for name in (cell, partner) if nets_of.get(name)]
        driver = None
        if not on:
            problems.append(f"neither {cell} nor {partner} is on a net")
        elif len(on) == 2:
            problems.append(f"both drive nets ({nets_of[cell][0]}, {nets_of[partner][0]}), where one must be open")
        else:
            driver = on[0]
            master = components[driver]["master"]
            if tie_value(master) != (version >> bit) & 1:
                problems.append(f"{driver} {master} drives {nets_of[driver][0]}, not {expected}")
            if drivers.get(bit) and drivers[bit] != driver:
                problems.append(f"{driver} drives {nets_of[driver][0]}, where the netlist has {drivers[bit]}")
        if problems:
            results.append((bit, place, partner, "; ".join(problems), False))
            continue
        role = "version cell" if driver == cell else "partner"
        results.append((bit, place, partner, f"{component['master']} at ({there[0]:.3f}, {there[1]:.3f}) FIXED, "
                        f"the {role} drives {nets_of[driver][0]}", True))
    return results, rows


MAP_HEADER = "bit\tvalue\trole\tinstance\tmaster\tx_um\ty_um\torientation"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Verilog netlist of the top, synthesized or routed")
    parser.add_argument("--top", default="fas_top", help="module of the top (default fas_top)")
    parser.add_argument("--version", type=lambda text: int(text, 0), default=VERSION,
                        help=f"value of ID[7:0] (default 0x{VERSION:02x})")
    parser.add_argument("--def", dest="def_file", help="the top's DEF, for the partner ties")
    parser.add_argument("--lef", nargs="+", default=[], help="technology and cell LEF, with --def")
    parser.add_argument("--map", help="write the version cells' map (TSV) here, with --def")
    parser.add_argument("--check-map", help="compare this version cells' map with the DEF, with --def")
    args = parser.parse_args()

    failed = 0
    try:
        netlist = Netlist(args.netlist, args.top)
        drivers = {}
        for bit, register, driver, detail, passed in check_netlist(netlist, args.version):
            print(f"bit {bit}  {register or '-':<34} {driver:<44} {'PASS' if passed else 'FAIL'}  {detail}")
            failed += not passed
            if passed:
                drivers[bit] = driver
        if args.def_file:
            if not args.lef:
                raise Unreadable("--def needs --lef")
            results, rows = check_partners(args.def_file, args.lef, args.version, drivers)
            for bit, place, partner, detail, passed in results:
                print(f"bit {bit}  version cell at {place or '-':<20} {partner:<19} {'PASS' if passed else 'FAIL'}  {detail}")
                failed += not passed
            text = "\n".join([MAP_HEADER] + rows) + "\n"
            if args.map:
                with open(args.map, "w") as out:
                    out.write(text)
            if args.check_map:
                try:
                    with open(args.check_map) as given:
                        same = given.read() == text
                except OSError as error:
                    raise Unreadable(f"cannot read {args.check_map} ({error.strerror})")
                print(f"map {args.check_map}: {'PASS' if same else 'FAIL'}  "
                      f"{'equals the DEF' if same else 'differs from the DEF'}")
                failed += not same
        elif args.map or args.check_map:
            raise Unreadable("--map and --check-map need --def")
    except (Unreadable, ValueError, IndexError) as error:
        print(f"version cells: cannot run: {error}")
        print("version cells: FAIL")
        return 1
    checks = (16 if args.def_file else 8) + bool(args.def_file and args.check_map)
    flipped = sorted((bit for bit, driver in drivers.items() if driver == PARTNER_NAME.format(bit=bit)), reverse=True)
    moved = f", bit{'s' * (len(flipped) > 1)} {', '.join(map(str, flipped))} from the partner" if flipped else ""
    print(f"version cells: {'PASS' if not failed else 'FAIL'}, {checks - failed} of {checks} checks passed "
          f"(ID[7:0] = 0x{args.version:02x}{moved})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
