#!/usr/bin/env python3
"""Four-state reset simulation of one level: writes the bench, and reads its log."""

import argparse
import re
import sys

# Cycle from which every checked output must be known, from the interface
# specification. A partition registers rst_n once, so its logic is reset at
# edge 2. At the top, rst_n is low at edge F = 1, the logic is reset at edge
# F + 6, and plane outputs are zero while their valid is low, so every output
# is checked there. A partition's payload (an output of a group that has its
# own valid, such as beat_data with beat_valid) is checked only while that
# valid is not low.
LEVELS = {
    "fas_slice": {"known_from": 2, "payload_free": True},
    "fas_sched": {"known_from": 2, "payload_free": True},
    "fas_top": {"known_from": 7, "payload_free": False},
}

# rst_n is low from time 0 across this many rising edges and then rises
# between two edges. The run goes on past the end of the top's restart window.
RESET_EDGES = 12
CYCLES_AFTER = 64
HALF_PERIOD_NS = 0.588

PORT = re.compile(r"^\s*(input|output)\s+logic\s+(?:\[(\d+):0\]\s+)?(\w+)\s*,?\s*(?://.*)?$")
LINE = re.compile(r"^reset_sim: (port|summary) (.*)$")


def read_ports(rtl, top):
    ports = []
    inside = False
    with open(rtl) as source:
        for line in source:
            if re.match(rf"^module\s+{top}\b", line):
                inside = True
            elif inside and re.match(r"^\s*\);", line):
                break
            elif inside:
                match = PORT.match(line)
                if match:
                    direction, msb, name = match.groups()
                    ports.append((direction, int(msb) + 1 if msb else 1, name))
    if not ports:
        sys.exit(f"reset_sim: no ports of {top} found in {rtl}")
    return ports


def write_bench(args):
    level = LEVELS[args.top]
    ports = read_ports(args.rtl, args.top)
    names = {name for _, _, name in ports}
    for needed in ("clk", "rst_n", "scan_en"):
        if needed not in names:
            sys.exit(f"reset_sim: {args.top} has no port {needed}")

    output_names = {name for direction, _, name in ports if direction == "output"}
    lines = ["`timescale 1ns/1ps", "", "module reset_sim_tb;", ""]
    outputs = []
    for direction, width, name in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if name == "clk":
            lines.append("  logic clk = 1'b0;")
        elif name == "rst_n":
            lines.append("  logic rst_n = 1'b0;")
        elif direction == "input":
            lines.append(f"  logic {vector}{name} = '0;")
        else:
            lines.append(f"  logic {vector}{name};")
            valid = name.rsplit("_", 1)[0] + "_valid"
            if valid in output_names and valid != name:
                outputs.append((name, "payload", valid if level["payload_free"] else None))
            else:
                outputs.append((name, "control", None))

    lines += [
        "",
        f"  {args.top} dut (.*);",
        "",
        f"  always #{HALF_PERIOD_NS} clk = ~clk;",
        "",
        "  // Cycle t begins with rising edge t, and is sampled at its falling edge",
        "  int cycle = 0;",
        "  always @(posedge clk) cycle++;",
        "",
        "  // Last cycle in which an output was unknown, and for payload the last",
        "  // in which it was unknown while its valid was not low",
        f"  int last_unknown [{len(outputs)}];",
        f"  int last_unchecked [{len(outputs)}];",
        "  initial foreach (last_unknown[i]) begin",
        "    last_unknown[i] = -1;",
        "    last_unchecked[i] = -1;",
        "  end",
        "",
        "  always @(negedge clk) begin",
    ]
    for index, (name, _, valid) in enumerate(outputs):
        if valid:
            lines.append(f"    if ($isunknown({name})) begin")
            lines.append(f"      if ({valid} !== 1'b0) last_unknown[{index}] = cycle;")
            lines.append(f"      else last_unchecked[{index}] = cycle;")
            lines.append("    end")
        else:
            lines.append(f"    if ($isunknown({name})) last_unknown[{index}] = cycle;")
    lines += [
        "  end",
        "",
        "  initial begin",
        f"    repeat ({RESET_EDGES}) @(posedge clk);",
        "    @(negedge clk) rst_n = 1'b1;",
        f"    repeat ({CYCLES_AFTER}) @(posedge clk);",
        "    @(negedge clk);",
        "    #0.1;",
    ]
    for index, (name, kind, _) in enumerate(outputs):
        lines.append(f'    $display("reset_sim: port {name} {kind} last_unknown %0d while_not_valid %0d",'
                     f" last_unknown[{index}], last_unchecked[{index}]);")
    lines += [
        f'    $display("reset_sim: summary cycles %0d reset_edges {RESET_EDGES} known_from {level["known_from"]}", cycle);',
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(args.out, "w") as bench:
        bench.write("\n".join(lines))


def check_log(args):
    level = LEVELS[args.top]
    known_from = level["known_from"]
    expected = {name for direction, _, name in read_ports(args.rtl, args.top) if direction == "output"}
    seen = {}
    summary = None
    problems = []

    with open(args.log) as log:
        for line in log:
            line = line.rstrip("\n")
            if not line.startswith("reset_sim:"):
                continue
            match = LINE.match(line)
            words = match.group(2).split() if match else []
            if (match and match.group(1) == "port" and len(words) == 6 and words[1] in ("control", "payload")
                    and words[2] == "last_unknown" and words[4] == "while_not_valid"):
                seen[words[0]] = (words[1], int(words[3]), int(words[5]))
            elif match and match.group(1) == "summary" and len(words) == 6:
                summary = dict(zip(words[0::2], (int(word) for word in words[1::2])))
            else:
                problems.append(f"unparsed line: {line}")

    if summary is None:
        problems.append("no summary line: the bench did not finish")
    elif summary["known_from"] != known_from or summary["cycles"] != RESET_EDGES + CYCLES_AFTER:
        problems.append(f"summary does not match this level: {summary}")
    missing = sorted(expected - seen.keys())
    if missing:
        problems.append(f"outputs not reported: {' '.join(missing)}")

    late = []
    idle = []
    for name, (kind, last, unchecked) in sorted(seen.items()):
        if last >= known_from:
            late.append(f"{name} (cycle {last})")
        if unchecked >= known_from:
            idle.append(name)
    controls = sum(1 for kind, _, _ in seen.values() if kind == "control")
    payloads = len(seen) - controls

    print(f"{args.top}: {controls} control and {payloads} payload outputs, known from cycle {known_from}"
          + (", payload while its valid is not low" if level["payload_free"] else ", payload included"))
    if late:
        problems.append("outputs unknown after reset: " + ", ".join(late))
    if idle:
        print("payload unknown while its valid is low: " + " ".join(idle))
    for problem in problems:
        print(problem)
    print(f"{args.top}: reset simulation {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=("bench", "check"))
    parser.add_argument("--top", required=True, choices=sorted(LEVELS))
    parser.add_argument("--rtl", required=True, help="file that declares the top module")
    parser.add_argument("--out", help="bench to write")
    parser.add_argument("--log", help="simulation log to read")
    args = parser.parse_args()
    if args.step == "bench":
        if not args.out:
            parser.error("bench needs --out")
        write_bench(args)
        return 0
    if not args.log:
        parser.error("check needs --log")
    return check_log(args)


if __name__ == "__main__":
    sys.exit(main())
