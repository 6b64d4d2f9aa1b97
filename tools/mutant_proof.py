#!/usr/bin/env python3
"""Mutated RTL copies and eqcheck jobs for the sign-off mutants that we argue are equivalent."""

import argparse
import shutil
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

SCHED_FILES = ["fas_pkg.sv", "fas_check_enable.sv", "fas_sram_seq.sv", "fas_sram_credit.sv",
               "fas_sched_queue.sv", "fas_sched_seq.sv", "fas_sched_credit.sv", "fas_sched_issue.sv",
               "fas_sched_book.sv", "fas_sched_choice.sv", "fas_sched.sv"]
EGRESS_FILES = ["fas_pkg.sv", "fas_check_enable.sv", "fas_clock_gate.sv", "fas_slice_fifo.sv",
                "fas_slice_egress.sv"]

# Each mutant as a text change of one RTL line, with the unit that the proof compares.
# Numbers are those of the sign-off's mutants.csv at each level.
MUTANTS = {
    "sched10": {
        "top": "fas_sched",
        "files": SCHED_FILES,
        "boxes": ["fakeregfile_64x64", "fakeregfile_128x64"],
        "edit": ("rtl/fas_sched_book.sv",
                 "          run_odd[s][f] <= 1'b0;\n",
                 "          run_odd[s][f] <= s == 1 && f == 1;\n"),
        "reset": "rst_n: 0",
    },
    "top29": {
        "top": "fas_slice_egress_env",
        "files": EGRESS_FILES + ["fas_slice_egress_env.sv"],
        "boxes": [],
        "edit": ("rtl/fas_slice_egress.sv",
                 "        spill_candidate <= 1'b0;\n",
                 "        spill_candidate <= p == 1;\n"),
        "reset": "reset: 1",
    },
}


# The egress as the slice drives it: cycle is the slice's count from reset,
# and dec_start keeps to MIN_START <= dec_start < MIN_START + HORIZON. An
# illegal start is mapped onto a legal one, so the wrapper's inputs give
# exactly the legal inputs of the egress. Both sides get the same wrapper.
EGRESS_ENV = """module fas_slice_egress_env (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              dec_valid,
  input  logic [4:0]        dec_slot,
  input  logic [2:0]        dec_plane,
  input  logic [15:0]       dec_seq,
  input  logic [6:0]        dec_start,
  output logic [4:0]        lookup_slot,
  input  logic [4:0]        lookup_beats,
  input  logic              lookup_half,
  output logic [1:0]        read,
  output logic [1:0][7:0]   read_address,
  input  logic [1:0][255:0] read_data,
  output logic [1:0]        release_valid,
  output logic [1:0][4:0]   release_slot,
  output logic [4:0]        header_slot,
  input  logic [7:0]        header_dest,
  input  logic [4:0]        header_beats,
  input  logic [1:0]        header_packets,
  input  logic [15:0]       header_lengths,
  output logic              beat_valid,
  output logic [2:0]        beat_plane,
  output logic              beat_sof,
  output logic              beat_eof,
  output logic [255:0]      beat_data,
  output logic [63:0]       beat_header
);

  logic [6:0] cycle;
  logic [6:0] start;

  always_ff @(posedge clk) begin
    if (reset)
      cycle <= '0;
    else
      cycle <= cycle + 7'd1;
  end

  assign start = dec_start < 7'd10 ? 7'd10 : dec_start > 7'd73 ? 7'd73 : dec_start;

  fas_slice_egress u_egress (
    .clk, .reset, .scan_en, .cycle, .dec_valid, .dec_slot, .dec_plane, .dec_seq,
    .dec_start (start),
    .lookup_slot, .lookup_beats, .lookup_half, .read, .read_address, .read_data,
    .release_valid, .release_slot, .header_slot, .header_dest, .header_beats,
    .header_packets, .header_lengths, .beat_valid, .beat_plane, .beat_sof, .beat_eof,
    .beat_data, .beat_header
  );

endmodule
"""


def mutate(name, folder):
    mutant = MUTANTS[name]
    path, old, new = mutant["edit"]
    for side in ("golden", "mutant"):
        rtl = folder / side
        if rtl.exists():
            shutil.rmtree(rtl)
        rtl.mkdir(parents=True)
        for source in mutant["files"]:
            if source == "fas_slice_egress_env.sv":
                (rtl / source).write_text(EGRESS_ENV)
            else:
                shutil.copy(ROOT / "rtl" / source, rtl / source)
    text = (ROOT / path).read_text()
    if text.count(old) != 1:
        raise SystemExit(f"mutant_proof: {name}: the line to change is not in {path} exactly once")
    (folder / "mutant" / Path(path).name).write_text(text.replace(old, new))


def job(name, folder, budget, threads, lib, unset):
    mutant = MUTANTS[name]
    libs = f"liberty_files: ['{Path(lib).resolve()}']\n" if lib else ""
    text = f"""input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/mutant.v', 'in/golden.v.boxes']
verilog_design1_top: '{mutant["top"]}'
verilog_design2_top: '{mutant["top"]}'
{libs}mode: reset
coarse_cells: true
fine_cells: both
clock: ['clk']
reset: {{{mutant["reset"]}}}
reset_cycles: 4
unset_registers: {unset}
constants: {{scan_en: 0}}
threads: {threads}
budget_wall_s: {budget}
report_json: 'report.json'
"""
    (folder / "job.yaml").write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["mutate", "job", "files", "boxes", "top"])
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("--folder", type=Path)
    parser.add_argument("--budget", default="600")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--lib", default="")
    parser.add_argument("--unset", default="fixed")
    args = parser.parse_args()

    if args.action == "mutate":
        mutate(args.mutant, args.folder)
    elif args.action == "job":
        job(args.mutant, args.folder, args.budget, args.threads, args.lib, args.unset)
    elif args.action == "files":
        print(" ".join(MUTANTS[args.mutant]["files"]))
    elif args.action == "boxes":
        print(" ".join(MUTANTS[args.mutant]["boxes"]))
    else:
        print(MUTANTS[args.mutant]["top"])


if __name__ == "__main__":
    main()
