#!/usr/bin/env python3
"""Tables of the clock distribution report, from the routed layouts, flat timing and sign-off power in build/."""

import argparse
import json
import os
import re
import statistics
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TCL = ROOT / "flow" / "common" / "clock_report.tcl"
LEVELS = ("fas_top", "fas_slice", "fas_sched")
PARTITIONS = ("u_slice0", "u_slice1", "u_slice2", "u_slice3", "u_sched")
CORNERS = ("ss", "tt", "ff")
FLAT_GROUPS = ("u_slice0", "u_slice1", "u_slice2", "u_slice3", "u_sched", "slice_srams", "sched_srams", "top")
SECTIONS = ("trunk", "trees", "srams", "insertion", "power")
# The top's final layout is that of its hold ECO.
FINAL_STAGES = {"fas_top": "7_eco.def", "fas_slice": "6_final.def", "fas_sched": "6_final.def"}
# Build and sign-off folders of the partitions (the narrow scheduler has its own)
FOLDERS = {"fas_slice": "fas_slice", "fas_sched": "fas_sched"}


class ReportError(Exception):
    pass


def lefs(level, build, flow_home):
    kit = Path(flow_home) / "platforms" / "asap7" / "lef"
    cells = [kit / "asap7_tech_1x_201209.lef"] + [kit / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    extra = {
        "fas_slice": [kit / "fakeram_256x128.lef"],
        "fas_sched": [kit / "fakeregfile_64x64.lef", kit / "fakeregfile_128x64.lef"],
        "fas_top": [build / FOLDERS["fas_slice"] / "views" / "fas_slice.lef",
                    build / FOLDERS["fas_sched"] / "views" / "fas_sched.lef"],
    }[level]
    return cells + extra


def run_session(level, build, records, flow_home, openroad, top_def=None):
    definition = top_def if level == "fas_top" and top_def else build / FOLDERS.get(level, level) / FINAL_STAGES[level]
    paths = [definition] + lefs(level, build, flow_home)
    missing = [str(path) for path in paths if not path.is_file()]
    if missing:
        raise ReportError(f"{level}: missing {', '.join(missing)}")
    out = records / f"{level}.tsv"
    out.unlink(missing_ok=True)
    environment = dict(os.environ, CLOCK_PORT="clk", CLOCK_REPORT_DEF=str(definition),
                       CLOCK_REPORT_LEFS=" ".join(str(path) for path in paths[1:]), CLOCK_REPORT_OUT=str(out))
    log = records / f"{level}.log"
    with open(log, "w") as handle:
        result = subprocess.run([openroad, "-threads", "4", "-no_init", "-exit", str(TCL)],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=900)
    if result.returncode != 0 or not out.is_file():
        raise ReportError(f"{level}: the OpenROAD session failed, see {log}")


def read_records(path):
    """Nodes by name, block-pin sinks, the level line and the clock port."""
    if not path.is_file():
        raise ReportError(f"no records {path}")
    nodes, sinks, level, port = {}, [], None, None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.replace("\\", "").split("\t")
        try:
            if fields[0] == "level":
                level = {"name": fields[1], "width": float(fields[2]), "height": float(fields[3])}
            elif fields[0] == "port":
                port = {"name": fields[1], "layer": fields[2], "x": float(fields[3]), "y": float(fields[4])}
            elif fields[0] == "node":
                lengths = fields[13].split() if len(fields) > 13 else []
                nodes[fields[1]] = {
                    "name": fields[1], "cell": fields[2], "x": fields[3], "y": fields[4], "depth": int(fields[5]),
                    "parent": fields[6], "net": fields[7], "rule": fields[8], "flops": int(fields[9]),
                    "gates": int(fields[10]), "buffers": int(fields[11]), "block_pins": int(fields[12]),
                    "lengths": {lengths[i]: float(lengths[i + 1]) for i in range(0, len(lengths), 2)},
                }
            elif fields[0] == "sink":
                sinks.append({"pin": fields[1], "master": fields[2], "driver": fields[3],
                              "x": float(fields[4]), "y": float(fields[5])})
            else:
                raise ValueError
        except (IndexError, ValueError):
            raise ReportError(f"{path}:{number}: unparsed record: {line[:80]}")
    if level is None or port is None or not nodes:
        raise ReportError(f"{path}: no level, port or tree records")
    return {"nodes": nodes, "sinks": sinks, "level": level, "port": port}


def base_name(node):
    """The name the flow gave a buffer, from its output net (the router appends a number to both)."""
    match = re.fullmatch(r"(.+)_net\d+", node["net"])
    return match.group(1) if match else node["name"]


def short_cell(cell):
    return cell.replace("_ASAP7_75t_", "_")


def routed(node):
    total = sum(node["lengths"].values())
    if not total:
        return "-"
    main = max(node["lengths"], key=node["lengths"].get)
    if total < 5:
        return f"{total:.1f} um"
    return f"{total:.0f} um, {100 * node['lengths'][main] / total:.0f}% on {main}"


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def descendants(nodes, root):
    children = defaultdict(list)
    for node in nodes.values():
        children[node["parent"]].append(node["name"])
    found, stack = [], [root]
    while stack:
        name = stack.pop()
        found.append(name)
        stack.extend(children[name])
    return [nodes[name] for name in found]


# Trunk of the top, from the clock pin to the partition pins and the register root
def trunk_section(top):
    nodes, port = top["nodes"], top["port"]
    trunk = [node for node in nodes.values() if base_name(node).startswith("clock_") or node["cell"] == "-"]
    if not any(base_name(node) == "clock_split" for node in trunk):
        raise ReportError("fas_top: no clock_split buffer on the clock net")
    pins = {sink["pin"].split("/")[0]: sink for sink in top["sinks"]}
    if sorted(pins) != sorted(PARTITIONS):
        raise ReportError(f"fas_top: the trunk reaches {sorted(pins)}, not the five partition pins")
    names = {node["name"]: base_name(node) for node in nodes.values()}
    rows = []
    for node in sorted(trunk, key=lambda node: (node["depth"], base_name(node))):
        loads = [names[child["name"]] for child in nodes.values() if child["parent"] == node["name"]]
        loads += [sink["pin"] for sink in top["sinks"] if sink["driver"] == node["name"]]
        if base_name(node).startswith("clock_registers"):
            loads = [f"{node['buffers']} buffers of the top's tree"]
        location = "pin" if node["cell"] == "-" else f"{float(node['x']):.1f}, {float(node['y']):.1f}"
        rows.append((node["depth"], base_name(node), short_cell(node["cell"]), location,
                     node["rule"], routed(node), ", ".join(sorted(loads))))
    split = next(node for node in trunk if base_name(node) == "clock_split")
    pads = Counter(re.sub(r"^clock_pad_(.+)_\d+$", r"\1", base_name(node))
                   for node in trunk if base_name(node).startswith("clock_pad_"))
    lines = [
        f"Clock pin ``{port['name']}`` on {port['layer']} at ({port['x']:.1f}, {port['y']:.1f}) um, "
        f"split at ({float(split['x']):.1f}, {float(split['y']):.1f}) um, "
        f"pads: {', '.join(f'{count} on {group}' for group, count in sorted(pads.items())) or 'none'}.",
        "",
        table(("Depth", "Buffer", "Cell", "At (x, y), um", "Rule", "Routed", "Drives"), rows),
    ]
    return "\n".join(lines)


def tree_figures(label, nodes, root, flops_expected):
    tree = descendants(nodes, root)
    base = nodes[root]["depth"]
    leaves = [node for node in tree if node["flops"]]
    flops = sum(node["flops"] for node in tree)
    if flops_expected is not None and flops != flops_expected:
        raise ReportError(f"{label}: the tree reaches {flops} flops, flat timing counts {flops_expected}")
    cells = Counter(short_cell(node["cell"]).split("_")[0] for node in tree if node["cell"].startswith("BUF"))
    gates = Counter(short_cell(node["cell"]).split("_")[0] for node in tree if node["cell"].startswith("ICG"))
    fanout = [node["flops"] for node in leaves]
    levels = sorted({node["depth"] - base for node in leaves})
    ranked = sorted(cells.items(), key=lambda item: -item[1])
    by_cell = ", ".join(f"{cell} {count}" for cell, count in ranked[:4])
    if len(ranked) > 4:
        by_cell += f", {sum(count for _, count in ranked[4:])} in {len(ranked) - 4} other sizes"
    depth = str(levels[0]) if len(levels) == 1 else f"{levels[0]} to {levels[-1]}"
    return (label, flops, depth, sum(cells.values()), by_cell,
            sum(gates.values()), len(leaves), f"{min(fanout)}, {statistics.mean(fanout):.1f}, {max(fanout)}")


def flat_sinks(flat):
    return {group: figures["sinks"] for group, figures in flat["ss"]["groups"].items()}


def trees_section(records, flat):
    sinks = flat_sinks(flat)
    top = records["fas_top"]["nodes"]
    # The top's registers hang below one root, or below two where the registers west of the
    # scheduler have their own (release 2.0)
    roots = sorted((base_name(node), name) for name, node in top.items() if base_name(node).startswith("clock_registers"))
    rows = [
        tree_figures("slice", records["fas_slice"]["nodes"], "clk", sinks["u_slice0"]),
        tree_figures("scheduler", records["fas_sched"]["nodes"], "clk", sinks["u_sched"]),
    ]
    rows += [tree_figures(f"top, below {label}", top, root, None) for label, root in roots]
    if sum(row[1] for row in rows[2:]) != sinks["top"]:
        raise ReportError(f"top: the register trees reach {sum(row[1] for row in rows[2:])} flops, "
                          f"flat timing counts {sinks['top']}")
    header = ("Tree", "Flops", "Levels", "Buffers", "By cell", "Gates", "Leaf drivers", "Fanout min, mean, max")
    return table(header, rows)


def srams_section(records, flat):
    rows = []
    counted = {}
    for level, label in (("fas_slice", "slice"), ("fas_sched", "scheduler")):
        nodes = records[level]["nodes"]
        counted[label] = len(records[level]["sinks"])
        for sink in sorted(records[level]["sinks"], key=lambda sink: sink["pin"]):
            driver = nodes[sink["driver"]]
            feed = nodes[driver["parent"]]
            rows.append((label, sink["pin"], f"{sink['x']:.1f}, {sink['y']:.1f}", short_cell(driver["cell"]),
                         f"{float(driver['x']):.1f}, {float(driver['y']):.1f}", driver["depth"], feed["name"]))
    sinks = flat_sinks(flat)
    if counted["slice"] * 4 != sinks["slice_srams"] or counted["scheduler"] != sinks["sched_srams"]:
        raise ReportError(f"SRAM clock pins: {counted} in the layouts, {sinks['slice_srams']} and "
                          f"{sinks['sched_srams']} in flat timing")
    header = ("Level", "SRAM clock pin", "Pin at, um", "Own buffer", "Buffer at, um", "Buffer level", "Fed from")
    return table(header, rows)


# Flat insertion and skew without derates, from the flat timing sessions
def read_flat(flat_dir):
    flat = {}
    for corner in CORNERS:
        path = flat_dir / f"{corner}_func" / "clock.txt"
        if not path.is_file():
            raise ReportError(f"no flat clock report {path}")
        groups, skew = {}, None
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split()
            if fields and fields[0] in FLAT_GROUPS:
                try:
                    values = [None if value == "none" else float(value) for value in fields[2:7]]
                    groups[fields[0]] = {"sinks": int(fields[1]), "min": values[0], "mean": values[1],
                                         "max": values[2], "below_min": values[3], "below_max": values[4]}
                except (IndexError, ValueError):
                    raise ReportError(f"{path}:{number}: unparsed line: {line.strip()}")
            match = re.match(r"flat skew ([0-9.]+) ns over (\d+) sinks, (\d+) sinks without", line)
            if match:
                skew = (float(match.group(1)), int(match.group(2)), int(match.group(3)))
        missing = [group for group in FLAT_GROUPS if group not in groups]
        if missing or skew is None:
            raise ReportError(f"{path}: no figures for {', '.join(missing) or 'the flat skew'}")
        if skew[2]:
            raise ReportError(f"{path}: {skew[2]} sinks without the clock")
        flat[corner] = {"groups": groups, "skew": skew}
    return flat


def ps(value):
    return "-" if value is None else f"{1000 * value:.0f}"


def insertion_section(flat):
    blocks = []
    for corner in CORNERS:
        rows = []
        for group in FLAT_GROUPS:
            figures = flat[corner]["groups"][group]
            below = "-" if figures["below_min"] is None else f"{ps(figures['below_min'])} to {ps(figures['below_max'])}"
            rows.append((group, figures["sinks"], ps(figures["min"]), ps(figures["mean"]), ps(figures["max"]),
                         ps(figures["max"] - figures["min"]), below))
        groups = flat[corner]["groups"].values()
        skew, count, _ = flat[corner]["skew"]
        rows.append(("all", count, ps(min(figures["min"] for figures in groups)), "",
                     ps(max(figures["max"] for figures in groups)), ps(skew), ""))
        header = (f"{corner.upper()}, group", "Sinks", "Min, ps", "Mean, ps", "Max, ps", "Skew, ps", "Below its pin, ps")
        blocks.append(table(header, rows))
    return "\n\n".join(blocks)


# Clock network power from sign-off, whose power check groups instances as the timer's power report does
def power_section(signoff_dir, top_signoff="fas_top"):
    figures = {}
    for level in LEVELS:
        path = signoff_dir / (top_signoff if level == "fas_top" else FOLDERS[level]) / "report.json"
        try:
            values = json.loads(path.read_text())["figures"]
            figures[level] = {key: float(values[key]) for key in ("power_mw", "clock_power_mw", "macro_power_mw")}
        except (OSError, ValueError, KeyError) as error:
            raise ReportError(f"{path}: no power figures ({error})")
    slice_, sched, top = figures["fas_slice"], figures["fas_sched"], figures["fas_top"]
    partitions = 4 * slice_["power_mw"] + sched["power_mw"]
    if abs(top["macro_power_mw"] - partitions) > 0.01 * partitions:
        raise ReportError(f"fas_top counts {top['macro_power_mw']:.1f} mW of blocks, the partitions' runs "
                          f"add up to {partitions:.1f} mW")
    own = top["power_mw"] - top["macro_power_mw"]
    rows = []
    for label, count, level_figures, total in (("slice", 4, slice_, slice_["power_mw"]),
                                               ("scheduler", 1, sched, sched["power_mw"]),
                                               ("top's own", 1, top, own)):
        sram = level_figures["macro_power_mw"] if label != "top's own" else 0.0
        rows.append((label, count, f"{level_figures['clock_power_mw']:.2f}", f"{total:.1f}", f"{sram:.1f}",
                     f"{100 * level_figures['clock_power_mw'] / total:.1f}%"))
    clock = 4 * slice_["clock_power_mw"] + sched["clock_power_mw"] + top["clock_power_mw"]
    srams = 4 * slice_["macro_power_mw"] + sched["macro_power_mw"]
    rows.append(("block", "", f"{clock:.2f}", f"{top['power_mw']:.1f}", f"{srams:.1f}",
                 f"{100 * clock / top['power_mw']:.1f}%"))
    header = ("Level", "Copies", "Clock network, mW", "Level, mW", "SRAMs, mW", "Clock share")
    note = (f"Without the SRAMs the block draws {top['power_mw'] - srams:.1f} mW, "
            f"of which the clock network takes {100 * clock / (top['power_mw'] - srams):.1f}%.")
    return table(header, rows) + "\n\n" + note


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, default=ROOT / "build")
    parser.add_argument("--records", type=Path, help="folder for the OpenROAD sessions' records "
                        "(default BUILD/clock_report)")
    parser.add_argument("--reuse", action="store_true", help="read the records of an earlier call")
    parser.add_argument("--layout-run", default="the routed layouts in BUILD", help="run named under the trees' tables")
    parser.add_argument("--flat-run", default="the flat timing in BUILD/flat", help="run named under the insertion tables")
    parser.add_argument("--signoff-run", default="the sign-off runs in BUILD/signoff", help="run named under the power table")
    parser.add_argument("--top-def", type=Path, help="the top's final layout (default BUILD/fas_top/7_eco.def)")
    parser.add_argument("--top-signoff", default="fas_top", help="folder of the top's sign-off run under BUILD/signoff")
    parser.add_argument("--slice-folder", default="fas_slice",
                        help="folder of the slice's layout under BUILD and of its sign-off run under BUILD/signoff")
    parser.add_argument("--sched-folder", default="fas_sched",
                        help="folder of the scheduler's layout under BUILD and of its sign-off run under BUILD/signoff")
    parser.add_argument("--flat", type=Path, help="flat timing folder (default BUILD/flat)")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--section", choices=SECTIONS, action="append")
    args = parser.parse_args()
    build = args.build.resolve()
    FOLDERS["fas_slice"] = args.slice_folder
    FOLDERS["fas_sched"] = args.sched_folder
    records_dir = (args.records or build / "clock_report").resolve()
    sections = args.section or list(SECTIONS)

    try:
        flat = read_flat((args.flat or build / "flat").resolve())
        records = {}
        if {"trunk", "trees", "srams"} & set(sections):
            records_dir.mkdir(parents=True, exist_ok=True)
            for level in LEVELS:
                if not args.reuse:
                    run_session(level, build, records_dir, args.flow_home, args.openroad,
                                args.top_def.resolve() if args.top_def else None)
                records[level] = read_records(records_dir / f"{level}.tsv")
        makers = {
            "trunk": lambda: trunk_section(records["fas_top"]),
            "trees": lambda: trees_section(records, flat),
            "srams": lambda: srams_section(records, flat),
            "insertion": lambda: insertion_section(flat),
            "power": lambda: power_section(build / "signoff", args.top_signoff),
        }
        sources = {"trunk": args.layout_run, "trees": args.layout_run, "srams": args.layout_run,
                   "insertion": args.flat_run, "power": args.signoff_run}
        output = [f"Printed by ``scripts/clock_report.py --section {section}`` from {sources[section]}.\n\n"
                  f"{makers[section]()}" for section in sections]
    except (ReportError, subprocess.TimeoutExpired) as error:
        print(f"clock report: {error}", file=sys.stderr)
        return 1
    print("\n\n".join(output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
