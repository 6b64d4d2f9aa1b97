#!/usr/bin/env python3
"""Trace every full scan chain of the top through its partitions' netlists and tabulate them."""

import argparse
import os
import re
import sys
from collections import defaultdict

CHAINS = 4
PARTITIONS = ("fas_slice", "fas_sched")
LEVELS = ["top", "u_slice0", "u_slice1", "u_slice2", "u_slice3", "u_sched"]
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.=:]")
PASS_THROUGH = re.compile(r"(BUF|HB)\w+")
INVERTER = re.compile(r"INV\w+")
SCAN_FLOP = re.compile(r"SDFH\w+")
TIE_NET = re.compile(r"spare_(\d+)_low")
SPARE = re.compile(r"spare_(\d+)_\w+")


class Unreadable(Exception):
    pass


def name_of(token):
    # Escaped names lose the backslash, and a bit select its blanks
    return token[1:] if token.startswith("\\") else re.sub(r"\s+", "", token)


class Module:
    def __init__(self, name):
        self.name = name
        self.instances = {}
        self.aliases = {}

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name

    def finish(self):
        self.loads = defaultdict(list)
        for instance, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                self.loads[self.net(net)].append((instance, pin))


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read {path} ({error.strerror})")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0

    def statement():
        nonlocal position
        start = position
        while position < len(tokens) and tokens[position] != ";":
            position += 1
        position += 1
        return tokens[start:position - 1]

    module = None
    while position < len(tokens):
        word = tokens[position]
        if word == "module":
            words = statement()
            module = Module(name_of(words[1]))
            modules[module.name] = module
        elif word == "endmodule":
            position += 1
            module.finish()
            module = None
        elif module is None:
            raise Unreadable(f"{path}: '{word}' outside a module")
        elif word in ("input", "output", "inout", "wire"):
            statement()
        elif word == "assign":
            words = statement()
            if len(words) != 4 or words[2] != "=":
                raise Unreadable(f"{path}: unparsed assign {' '.join(words)}")
            module.aliases[name_of(words[1])] = name_of(words[3])
        else:
            words = statement()
            master, instance = word, name_of(words[1])
            pins = {}
            index = 3
            while index < len(words) - 1:
                if words[index] != ".":
                    index += 1
                    continue
                pin = name_of(words[index + 1])
                depth, index = 0, index + 2
                nets = []
                while True:
                    token = words[index]
                    depth += token == "("
                    depth -= token == ")"
                    if depth == 0:
                        break
                    if token not in ("(", ")", "{", "}", ","):
                        nets.append(name_of(token))
                    index += 1
                index += 1
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    # A concatenation lists the highest bit first
                    for bit, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{bit}]"] = net
            module.instances[instance] = (master, pins)
    if module is not None:
        raise Unreadable(f"{path} ends inside module {module.name}")
    return modules


def unused_spare(instance, pins, module):
    # A spare flop is used once its clock pin has left its group's tie net.
    spare = SPARE.fullmatch(instance)
    tie = TIE_NET.fullmatch(module.net(pins.get("CLK", "")))
    return bool(spare and tie and tie.group(1) == spare.group(1))


def segment(module, net, chain, problems):
    """Steps from a net to the module's scan_out port: its own flops and the partitions entered.

    Returns the steps as (kind, instance) and the inversions of the module's
    own cells on the way. A chain that does not reach the port leaves a problem.
    """
    steps = []
    inversions = 0
    seen = set()
    port = module.net(f"scan_out[{chain}]")
    while True:
        stops = []
        todo = [(module.net(net), 0)]
        visited = set()
        while todo:
            current, flips = todo.pop()
            if current in visited:
                continue
            visited.add(current)
            if current == port:
                stops.append(("port", None, flips))
            for instance, pin in module.loads.get(current, ()):
                master, pins = module.instances[instance]
                if SCAN_FLOP.fullmatch(master) and pin == "SI":
                    stops.append(("flop", instance, flips + 1))
                elif master in PARTITIONS and pin.startswith("scan_in["):
                    stops.append(("partition" if pin == f"scan_in[{chain}]" else "wrong pin", instance, flips))
                elif pin == "A" and "Y" in pins and (PASS_THROUGH.fullmatch(master) or INVERTER.fullmatch(master)):
                    todo.append((module.net(pins["Y"]), flips + bool(INVERTER.fullmatch(master))))
        if len(stops) != 1:
            problems.append(f"{module.name} chain {chain}: {len(stops)} ways on after {len(steps)} steps from "
                            f"net {net} ({', '.join(str(stop[1]) for stop in stops) or 'none'})")
            return steps, inversions
        kind, instance, flips = stops[0]
        inversions += flips
        if kind == "port":
            return steps, inversions
        if kind == "wrong pin":
            problems.append(f"{module.name} chain {chain}: enters {instance} at another chain's scan_in")
            return steps, inversions
        if instance in seen:
            problems.append(f"{module.name} chain {chain}: comes back to {instance}")
            return steps, inversions
        seen.add(instance)
        steps.append((kind, instance))
        net = module.instances[instance][1].get(f"scan_out[{chain}]" if kind == "partition" else "QN")
        if net is None:
            problems.append(f"{module.name} chain {chain}: {instance} has no "
                            f"{'scan_out' if kind == 'partition' else 'QN'} connection")
            return steps, inversions


def scan_flops(module):
    return {instance for instance, (master, pins) in module.instances.items()
            if SCAN_FLOP.fullmatch(master) and not unused_spare(instance, pins, module)}


def compare_bench(path, rows):
    # Lengths and inversions that the scan shift bench read at scan_out
    bench = re.compile(r"scan_shift: chain (\d+) length (\d+) checked (\d+) mismatches \d+ unknown \d+"
                       r"(?: inverted (\d+) direct (\d+))?$")
    measured = {}
    try:
        for line in open(path):
            found = bench.match(line.strip())
            if found:
                measured[int(found.group(1))] = found.groups()[1:]
    except OSError as error:
        return [f"cannot read the bench log {path} ({error.strerror})"]
    problems = []
    for row in rows:
        chain = row["chain"]
        if chain not in measured:
            problems.append(f"chain {chain}: not in the bench log {path}")
            continue
        length, checked, inverted, direct = measured[chain]
        if int(length) != row["length"]:
            problems.append(f"chain {chain}: {row['length']} flops traced, the bench shifted {length}")
        if inverted is None:
            continue
        read = "yes" if int(inverted) == int(checked) else "no" if int(direct) == int(checked) else "mixed"
        if read != row["inverts"]:
            problems.append(f"chain {chain}: traced inverting {row['inverts']}, the bench read {read}")
    if not problems:
        print(f"bench {path} agrees on {len(measured)} chains")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="routed netlist of the top")
    parser.add_argument("--slice", required=True, help="routed netlist of the slice")
    parser.add_argument("--sched", required=True, help="routed netlist of the scheduler")
    parser.add_argument("--out", help="TSV of the chains")
    parser.add_argument("--bench", help="log of the scan shift bench on the same netlists, to agree with")
    args = parser.parse_args()
    problems = []

    try:
        modules = {}
        for path, name in ((args.top, "fas_top"), (args.slice, "fas_slice"), (args.sched, "fas_sched")):
            found = read_netlist(path)
            if name not in found:
                raise Unreadable(f"no module {name} in {path}")
            modules[name] = found[name]
    except Unreadable as error:
        print(f"scan_chains: cannot run: {error}")
        print("scan_chains: FAIL")
        return 1
    top = modules["fas_top"]

    # Each partition's chains once, then the top's chains through them
    inside = {}
    chained = defaultdict(set)
    for name in PARTITIONS:
        for chain in range(CHAINS):
            steps, inversions = segment(modules[name], f"scan_in[{chain}]", chain, problems)
            flops = [instance for kind, instance in steps if kind == "flop"]
            if len(flops) != len(steps):
                problems.append(f"{name} chain {chain}: passes another partition")
            inside[(name, chain)] = (flops, inversions)
            chained[name].update(flops)
    rows = []
    for chain in range(CHAINS):
        steps, inversions = segment(top, f"scan_in[{chain}]", chain, problems)
        flops = defaultdict(int)
        order = []
        names = []
        for kind, instance in steps:
            if kind == "flop":
                flops["top"] += 1
                names.append(instance)
                chained["fas_top"].add(instance)
                if order and order[-1][0] == "top":
                    order[-1][1] += 1
                else:
                    order.append(["top", 1])
                continue
            own, flips = inside[(top.instances[instance][0], chain)]
            flops[instance] += len(own)
            inversions += flips
            names.extend(f"{instance}/{flop}" for flop in own)
            order.append([instance, len(own)])
        rows.append(dict(chain=chain, length=len(names), inverts="yes" if inversions % 2 else "no", flops=flops,
                         order=" ".join(f"{level}({count})" for level, count in order),
                         first=names[0] if names else "-", last=names[-1] if names else "-"))
        unknown = sorted(set(flops) - set(LEVELS))
        if unknown:
            problems.append(f"chain {chain}: passes {', '.join(unknown)}, which the table has no column for")

    # Every scan flop but the unused spares must be on a chain
    for name, module in modules.items():
        off = scan_flops(module) - chained[name]
        if off:
            problems.append(f"{name}: {len(off)} scan flops on no chain, such as {sorted(off)[0]}")

    if args.bench:
        problems.extend(compare_bench(args.bench, rows))

    header = ["chain", "scan_in", "scan_out", "flops", "inverts", *[f"{level}_flops" for level in LEVELS],
              "order", "first_flop", "last_flop"]
    lines = ["\t".join(header)]
    for row in rows:
        chain = row["chain"]
        lines.append("\t".join([str(chain), f"scan_in[{chain}]", f"scan_out[{chain}]", str(row["length"]),
                                row["inverts"], *[str(row["flops"].get(level, 0)) for level in LEVELS],
                                row["order"], row["first"], row["last"]]))
    # The table is written only for chains that hold together
    if args.out and not problems:
        with open(args.out, "w") as out:
            out.write(f"# generated by scripts/scan_chains.py from {args.top}, {args.slice} and {args.sched}\n")
            out.write("\n".join(lines) + "\n")
    elif args.out and os.path.exists(args.out):
        os.remove(args.out)
    for row in rows:
        print(f"chain {row['chain']}: {row['length']} flops, inverting {row['inverts']}, {row['order']}")
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"scan_chains: {'FAIL' if problems else 'PASS'}, chains of {' '.join(str(row['length']) for row in rows)} flops"
          + (f", no table written to {args.out}" if args.out and problems else ""))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
