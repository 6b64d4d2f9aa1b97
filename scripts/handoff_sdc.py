#!/usr/bin/env python3
"""Stand-alone constraints of fas_top for chip integration, one file per mode and corner."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("ss", "tt", "ff")
NUMBER = r"-?\d+(?:\.\d+)?"


class ParseError(Exception):
    pass


def read_reference(session):
    fields = {}
    for line in (session / "reference.txt").read_text().splitlines():
        key, _, value = line.partition(" ")
        if not value:
            raise ParseError(f"{session}/reference.txt: unparsed line {line!r}")
        fields[key] = value
    for key in ("clock", "reference_pin"):
        if key not in fields:
            raise ParseError(f"{session}/reference.txt: no {key}; the constraints named no reference")
    arrival = {}
    for side in ("max", "min"):
        text = (session / f"reference_{side}.rpt").read_text()
        lines = text.splitlines()
        found = None
        for index, line in enumerate(lines):
            if line.strip().endswith("input external delay"):
                found = lines[index - 1]
                break
        if found is None:
            raise ParseError(f"{session}/reference_{side}.rpt: no input external delay")
        match = re.match(rf"\s*({NUMBER})\s+({NUMBER})\s+[v^]\s+(\S+)", found)
        if not match or match.group(3) != fields["reference_pin"]:
            raise ParseError(f"{session}/reference_{side}.rpt: the line before the external delay is not "
                             f"{fields['reference_pin']}: {found!r}")
        arrival[side] = float(match.group(2))
    return {"clock": fields["clock"], "pin": fields["reference_pin"], "late": arrival["max"],
            "early": arrival["min"], "helper_mean": float(fields.get("helper_mean", "nan"))}


def read_output_paths(report, reference):
    """{port: (external delay, reconvergence credit)} from a report of the worst path to every output."""
    text = report.read_text()
    blocks = text.split("Startpoint:")[1:]
    paths = {}
    for block in blocks:
        endpoint = re.search(r"Endpoint:\s+(\S+)\s+\(output port clocked by (\S+)\)", block)
        if not endpoint:
            raise ParseError(f"{report}: a path that ends at no output port: {block.splitlines()[1]!r}")
        values = {}
        for name in ("clock reconvergence pessimism", "output external delay"):
            match = re.search(rf"^\s*({NUMBER})\s+{NUMBER}\s+{name}\s*$", block, re.M)
            if not match:
                raise ParseError(f"{report}: no {name} on the path to {endpoint.group(1)}")
            values[name] = float(match.group(1))
        # The target clock must reach the reference register at the arrival the paths use
        edges = [float(m.group(1)) for m in
                 re.finditer(rf"^\s*{NUMBER}\s+({NUMBER})\s+clock \S+ \((?:rise|fall) edge\)", block, re.M)]
        target = re.findall(rf"^\s*{NUMBER}\s+({NUMBER})\s+[v^]\s+{re.escape(reference['pin'])}\s", block, re.M)
        if len(edges) != 2 or not target:
            raise ParseError(f"{report}: the target clock of {endpoint.group(1)} does not reach {reference['pin']}")
        side = "early" if "Path Type: max" in block else "late"
        if abs(float(target[-1]) - edges[1] - reference[side]) > 0.01:
            raise ParseError(f"{report}: {endpoint.group(1)} sees the reference at {float(target[-1]) - edges[1]:.3f},"
                             f" not at {reference[side]:.3f}")
        paths[endpoint.group(1)] = (-values["output external delay"], values["clock reconvergence pessimism"])
    return paths


def read_ports(session):
    ports = []
    for line in (session / "ports.tsv").read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 4:
            raise ParseError(f"{session}/ports.tsv: unparsed line {line!r}")
        ports.append(fields[0])
    return ports


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def port_patterns(names, all_ports):
    """Port names, with a bus written as NAME[*] where every bit of it is listed."""
    bits = defaultdict(set)
    for port in all_ports:
        match = re.fullmatch(r"(.+)\[(\d+)\]", port)
        if match:
            bits[match.group(1)].add(port)
    chosen = set(names)
    patterns = []
    done = set()
    for name in sorted(chosen, key=natural):
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match and bits[match.group(1)] <= chosen:
            if match.group(1) not in done:
                patterns.append(f"{match.group(1)}[*]")
                done.add(match.group(1))
        else:
            patterns.append(name)
    return patterns


def wrap_ports(patterns, indent="  "):
    lines, line = [], ""
    for pattern in patterns:
        if line and len(line) + len(pattern) > 90:
            lines.append(line)
            line = ""
        line = f"{line} {pattern}" if line else pattern
    lines.append(line)
    return ("\n" + indent).join(lines)


def handoff_text(signoff_sdc, mode, corner, reference, paths, all_ports, run, source_line):
    text = signoff_sdc.read_text()
    clock = reference["clock"]
    period = re.search(rf"create_clock -name {re.escape(clock)} -period ({NUMBER})", text)
    if not period:
        raise ParseError(f"{signoff_sdc}: no create_clock for {clock}")
    uncertainties = re.findall(rf"^set_clock_uncertainty (.*) \[get_clocks {re.escape(clock)}\]$", text, re.M)
    virtual = f"{clock}_ports"

    reference_block = [
        "# Port reference",
        f"# Every port delay counts from {virtual}, which stands for the mean arrival of {clock} at the",
        f"# top's port registers. At {corner.upper()} that is the arrival at",
        f"# {reference['pin']},",
        "# early and late with the derates above. The latency is a source latency, because a virtual",
        "# clock's network latency is dropped once the clocks are propagated behind the tree.",
        f"create_clock -name {virtual} -period {period.group(1)}",
        f"set_clock_latency -source -early {reference['early']:.3f} [get_clocks {virtual}]",
        f"set_clock_latency -source -late {reference['late']:.3f} [get_clocks {virtual}]",
    ]
    reference_block += [f"set_clock_uncertainty {options} [get_clocks {virtual}]" for options in uncertainties]

    out = [f"# Generated by scripts/handoff_sdc.py from {source_line}, measured in run {run}",
           f"# fas_top, {'functional' if mode == 'func' else 'scan shift'} mode at {corner.upper()},"
           " without the sign-off helper (units ps and fF)"]
    lines = text.splitlines()
    skip_blank = False
    replaced = False
    for index, line in enumerate(lines):
        if index == 0 and line.startswith("#"):
            continue
        if re.match(r"\s*source\s+\S*sdc\.tcl\s*$", line):
            skip_blank = True
            continue
        if skip_blank and not line.strip():
            skip_blank = False
            continue
        skip_blank = False
        if re.match(rf"set outside \[at_mean_arrival {re.escape(clock)}\]\s*$", line):
            out += reference_block
            replaced = True
            continue
        out.append(line.replace("{*}$outside", f"-clock {virtual}"))
    if not replaced or any("$outside" in line or "at_mean_arrival" in line for line in out):
        raise ParseError(f"{signoff_sdc}: the port reference is not set as 'set outside [at_mean_arrival {clock}]'")

    # Outputs that earn a reconvergence credit against the sign-off's reference register
    credits = {}
    for side in ("max", "min"):
        groups = defaultdict(list)
        for port, (delay, credit) in paths[side].items():
            if abs(credit) >= 0.0005:
                groups[f"{delay - credit:.3f}"].append(port)
                credits.setdefault(side, []).append(abs(credit))
        paths[side] = groups
    if credits:
        spread = [abs(c) for side in credits for c in credits[side]]
        out += [
            "",
            "# Reconvergence credit",
            "# In sign-off the reference is one of the block's own registers, so an output's path shares",
            "# part of the tree with it and gains that part's early-late spread as a reconvergence credit,",
            f"# here {min(spread):.1f} to {max(spread):.1f} ps. These delays take the credit off the budgets above, so",
            "# that every port's slack equals the sign-off's. A neighbour on the chip's own clock tree",
            "# earns no such credit, and there the budgets above apply in full.",
        ]
        for side in ("max", "min"):
            for value in sorted(paths[side], key=float):
                patterns = port_patterns(paths[side][value], all_ports)
                out.append(f"set_output_delay -clock {virtual} -{side} {value} [get_ports {{{wrap_ports(patterns)}}}]")
    return "\n".join(out).rstrip("\n") + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--constraints", type=Path, default=Path("flow/constraints"),
                        help="folder of the sign-off constraints fas_top_MODE.sdc")
    parser.add_argument("--sessions", type=Path, required=True,
                        help="folder with one timing session MODE_CORNER of the sign-off constraints each")
    parser.add_argument("--run", required=True, help="run that the files are recorded in")
    parser.add_argument("--source", default="build/fas_top/6_final.odb and .spef",
                        help="what the sessions timed, for the files' first line")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    try:
        for mode in MODES:
            for corner in CORNERS:
                session = args.sessions / f"{mode}_{corner}"
                reference = read_reference(session)
                paths = {side: read_output_paths(session / f"outputs_{side}.rpt", reference) for side in ("max", "min")}
                text = handoff_text(args.constraints / f"fas_top_{mode}.sdc", mode, corner, reference, paths,
                                    read_ports(session), args.run, args.source)
                target = args.out / f"fas_top_{mode}_{corner}.sdc"
                target.write_text(text)
                print(f"{target}: {reference['clock']} reference {reference['pin']} "
                      f"early {reference['early']:.3f} late {reference['late']:.3f} "
                      f"(helper's mean {reference['helper_mean']:.3f})")
    except (ParseError, OSError) as error:
        print(f"handoff_sdc: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
