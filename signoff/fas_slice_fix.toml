# FAS slice partition at release 2.3, with spare cells, placed four times
include = "signoff/fas_slice.limits.toml"
name = "fas_slice-fix"
design = "designs/fas_slice_fix.json"
# Time-outs follow the planned size, which the limits now give as half the earlier figure.
patience = 2

[files]
synth = "build/fas_slice_fix/synth/fas_slice.v"
def = "build/fas_slice_fix/6_final.def"
gds = "build/fas_slice_fix/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/fas_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/fas_slice_shift.sdc"]

# partition budgets, from the specification
[[timing.port]]
name = "host*"
modes = ["func"]
input_ns = [0.030, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "beat*"
modes = ["func"]
output_ns = [0.0, 0.700]

[[timing.port]]
name = "scan*"
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.030, 0.588]
output_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.030, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# the scheduler's register files, for the top's bench that tests the slice
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# code that no legal input reaches
[[coverage.exclude]]
module = "fas_slice_bank"
text = ["stored_address[i] == address"]
reason = "queued() serves only the read_before_write assertion, and its match arm means that the assertion fails. The scheduler keeps dec_start at MIN_START or more, which puts every read of a frame at least one cycle after its last write has left the queue."
