# FAS scheduler partition at release 2.4, in the narrow outline with spare cells
include = "signoff/fas_sched_narrow.limits.toml"
name = "fas_sched-credit"
design = "designs/fas_sched_credit.json"
# Time-outs follow the planned size, which the limits now give as half the earlier figure.
patience = 2

[files]
synth = "build/fas_sched_credit/synth/fas_sched.v"
def = "build/fas_sched_credit/6_final.def"
gds = "build/fas_sched_credit/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/fas_sched_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/fas_sched_shift.sdc"]

# partition budgets, from the specification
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
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# the slices' frame buffers, for the top's bench that tests the scheduler
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

# code that no legal input reaches
[[coverage.exclude]]
module = "fas_sched_credit"
text = ["else if (waited[j] != 4'd15)"]
reason = "A return at a queue head is forced after 4 cycles and written within 16 of reaching the head whatever the inputs. The count therefore never reaches 15 (the return_in_time assertion checks it), and the counter never saturates."

[[coverage.exclude]]
module = "fas_sched_issue"
text = ["else if (reserved_age != 7'd127)"]
reason = "The age of a reserved plane's hold only serves the hold_served assertion, which holds it under 56 cycles, so the counter never reaches 127 and never saturates."
