# FAS top level at release 2.4: the 2.1 top flow on the 2.4 sources, with spare cells and version cells
include = "signoff/fas_top.limits.toml"
name = "fas_top-credit"
design = "designs/fas_top_credit.json"
# Time-outs follow the planned size, which the limits now give as half the earlier figure.
patience = 2

# The hold ECO's result; stage=6_final gives the routed top before it
[vars]
stage = "7_eco"

[files]
synth = "build/fas_top_credit/synth/fas_top.v"
def = "build/fas_top_credit/$stage.def"
gds = "build/fas_top_credit/$stage.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/fas_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/fas_top_shift.sdc"]

# scan ports in func and functional ports in shift carry no data; their
# budgets follow the other mode's
[[timing.port]]
name = "scan*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "host*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "plane*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "credit*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "ahb*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# The hold ECO adds and sizes cells only, and keeps the partitions, the clock
# tree and every other cell where routing left them.
[frozen]
start = "build/fas_top_credit/6_final.def"
keep = ["ports", "clock_tree", "logic", "placement", "pins", "pin_order", "outline"]

# The die of release 2.0 (297.864 x 382.860 um, 114,040.2 um2), which the
# spare cells must not grow
[[goal]]
figure = "die_area_um2"
max = 114041

# hardened partitions
[[macro]]
name = "fas_slice"
lef = "build/fas_slice_fix/views/fas_slice.lef"
gds = "build/fas_slice_fix/6_final.gds"
lib = { slow = "build/fas_slice_fix/views/fas_slice_ss.lib", typical = "build/fas_slice_fix/views/fas_slice_tt.lib", fast = "build/fas_slice_fix/views/fas_slice_ff.lib" }

[[macro]]
name = "fas_sched"
lef = "build/fas_sched_credit/views/fas_sched.lef"
gds = "build/fas_sched_credit/6_final.gds"
lib = { slow = "build/fas_sched_credit/views/fas_sched_ss.lib", typical = "build/fas_sched_credit/views/fas_sched_tt.lib", fast = "build/fas_sched_credit/views/fas_sched_ff.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "an outside pin, synchronized by two flops before it reaches any logic"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the top's own scan chains are stitched after the first placement"

# AHB-Lite fields that the register map has no use for
[[allow]]
what = "unread_input"
names = ["ahb_haddr", "ahb_htrans", "ahb_hwdata"]
reason = "the slave decodes address bits 11 to 0 in the 4 KB window that the chip's decoder selects with ahb_hsel, takes NONSEQ and SEQ alike from htrans[1], and no register is wider than 10 bits, so haddr[31:12], htrans[0] and hwdata[31:10] are read by nothing"

[[mutants.keep]]
module = "fas_clock_gate"
reason = "the clock gate's latch must open and close around the clock edge as the cell does"

# code that no legal input reaches
[[coverage.exclude]]
module = "fas_slice_bank"
text = ["stored_address[i] == address"]
reason = "queued() serves only the read_before_write assertion, and its match arm means that the assertion fails. The scheduler keeps dec_start at MIN_START or more, which puts every read of a frame at least one cycle after its last write has left the queue."

[[coverage.exclude]]
module = "fas_sched_credit"
text = ["else if (waited[j] != 4'd15)"]
reason = "A return at a queue head is forced after 4 cycles and written within 16 of reaching the head whatever the inputs. The count therefore never reaches 15 (the return_in_time assertion checks it), and the counter never saturates."

[[coverage.exclude]]
module = "fas_sched_issue"
text = ["else if (reserved_age != 7'd127)"]
reason = "The age of a reserved plane's hold only serves the hold_served assertion, which holds it under 56 cycles, so the counter never reaches 127 and never saturates."
