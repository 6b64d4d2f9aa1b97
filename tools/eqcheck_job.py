#!/usr/bin/env python3
"""Prepare an eqcheck job that proves a placed partition against its RTL."""

import argparse
import re
import shutil
from pathlib import Path


def drop_output_ports(text, ports):
    # The ports stay as wires, so whatever drives them still has a net.
    for port in ports:
        text = re.sub(rf"(module\s+\S+\s*\()([^;]*?)\);",
                      lambda m: m.group(1) + re.sub(rf",?\s*{re.escape(port)}\b", "", m.group(2)) + ");",
                      text, count=1, flags=re.S)
        declared = re.search(rf"\bwire\s+(\[[^\]]*\]\s*)?{re.escape(port)}\s*;", text)
        replacement = "" if declared else rf"wire \g<1>{port};"
        text, count = re.subn(rf"\boutput\s+(\[[^\]]*\]\s*)?{re.escape(port)}\s*;", replacement, text)
        if count != 1:
            raise SystemExit(f"eqcheck_job: output {port} not found")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True, type=Path)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--folder", required=True, type=Path)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--findings", type=Path, required=True)
    parser.add_argument("--boxes", type=Path, help="the reference's boxes, when it is not beside it")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--budget", default="300")
    args = parser.parse_args()

    # Both sides lose the scan outputs: the RTL ties them low, the layout
    # drives them from the chains.
    inputs = args.folder / "in"
    (inputs / "ref.v").write_text(drop_output_ports(args.reference.read_text(), args.remove_port))
    shutil.copy(args.boxes or f"{args.reference}.boxes", inputs / "ref.v.boxes")
    (inputs / "net.v").write_text(drop_output_ports(args.netlist.read_text(), args.remove_port))

    # Where the RTL leaves a value open (an x, or a read past the end of an
    # array), the netlist may take any value there; golden_x: free would ask
    # it to match every value at once, which no netlist can.
    open_kinds = {"x", "undriven", "full_case", "parallel_case"}
    kinds = {line.split()[0] for line in args.findings.read_text().splitlines() if line.strip()}
    golden_x = "dont_care" if kinds & open_kinds else "free"

    constants = ", ".join(": ".join(pair.split("=")) for pair in args.constant)
    libs = ", ".join(f"'{Path(lib).resolve()}'" for lib in args.lib)
    job = f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '{args.top}'
verilog_design2_top: '{args.top}'
liberty_files: [{libs}]
mode: replace
golden_x: {golden_x}
coarse_cells: true
clock: ['clk']
constants: {{{constants}}}
hints: ['in/stages']
threads: {args.threads}
budget_wall_s: {args.budget}
report_json: 'report.json'
"""
    (args.folder / "job.yaml").write_text(job)


if __name__ == "__main__":
    main()
