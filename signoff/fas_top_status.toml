# FAS top level at release 2.2: the bus-error status bit and version 0x02 as a
# metal-only ECO on the 2.1 top
include = "signoff/fas_top.limits.toml"
name = "fas_top-status"
design = "designs/fas_top_status.json"
# Time-outs follow the planned size, which the limits now give as half the earlier figure.
patience = 2

[files]
# the resynthesized 2.2 RTL is the reference of the edited netlist
synth = "build/fas_top_status/synth/fas_top.v"
def = "build/fas_top_status/8_status.def"
gds = "build/fas_top_status/8_status.gds"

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

# The ECO rewires spare cells of the 2.1 top's signed-off layout and routes
# only the nets that it changes. Every cell, fill, tap and decap, the ports,
# pins, outline and clock tree stay as in 2.1, and so do M1 and every layer
# above the top's routing layer M7.
[frozen]
start = "build/fas_top_spare/7_eco.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 2.2 is the bus-error status bit and version 0x02 as a change of metal and vias alone on the 2.1 top"
# The flag is a spare group's scan flop, and its clock pin joins a leaf of the
# register tree: the tree gains that one sink. The name is the one that the
# edit chose (the flag line of build/fas_top_status/reports/8_status_edit.txt).
except = ["spare_50_scan"]

# The die of release 2.0 (297.864 x 382.860 um, 114,040.2 um2), which the
# spare cells must not grow
[[goal]]
figure = "die_area_um2"
max = 114041

# hardened partitions
[[macro]]
name = "fas_slice"
lef = "build/fas_slice_spare/views/fas_slice.lef"
gds = "build/fas_slice_spare/6_final.gds"
lib = { slow = "build/fas_slice_spare/views/fas_slice_ss.lib", typical = "build/fas_slice_spare/views/fas_slice_tt.lib", fast = "build/fas_slice_spare/views/fas_slice_ff.lib" }

[[macro]]
name = "fas_sched"
lef = "build/fas_sched_spare/views/fas_sched.lef"
gds = "build/fas_sched_spare/6_final.gds"
lib = { slow = "build/fas_sched_spare/views/fas_sched_ss.lib", typical = "build/fas_sched_spare/views/fas_sched_tt.lib", fast = "build/fas_sched_spare/views/fas_sched_ff.lib" }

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

# Release 2.2 changes the register slave alone, so the top's draw falls on it
# and on the top's own module. Each partition draws its own mutants in its own
# sign-off, and the other modules are as in 2.1, whose sign-off drew its
# mutants across them all (run signoff-08). The clock gate lives only in the
# slices, and the assertions' enable has no logic in the synthesized design.
[[mutants.keep]]
module = "fas_slice"
reason = "signed off with its own mutants under fas_slice-spare, on the same RTL"

[[mutants.keep]]
module = "fas_sched"
reason = "signed off with its own mutants under fas_sched-spare, on the same RTL"

[[mutants.keep]]
module = "fas_top_crossbar"
reason = "unchanged since release 2.1, whose top drew mutants in it"

[[mutants.keep]]
module = "fas_top_credit"
reason = "unchanged since release 2.1, whose top drew mutants in it"

[[mutants.keep]]
module = "fas_top_pipe"
reason = "unchanged since release 2.1, whose top drew mutants in it"

[[mutants.keep]]
module = "fas_top_reset"
reason = "unchanged since release 2.1, whose top drew mutants in it"

# code that no legal input reaches
[[coverage.exclude]]
module = "fas_slice_bank"
text = ["stored_address[i] == address"]
reason = "queued() serves only the read_before_write assertion, and its match arm means that the assertion fails. The scheduler keeps dec_start at MIN_START or more, which puts every read of a frame at least one cycle after its last write has left the queue."

[[coverage.exclude]]
module = "fas_sched_credit"
text = ["else if (waited[j] != 4'd15)"]
reason = "A return at a queue head is forced after 4 cycles and written within 16 of reaching the head whatever the inputs. The count therefore never reaches 15 (the return_in_time assertion checks it), and the counter never saturates."
