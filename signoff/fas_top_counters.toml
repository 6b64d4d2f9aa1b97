# FAS top level at release 1.1: the per-plane frame counters as an ECO on the released top
include = "signoff/fas_top.limits.toml"
name = "fas_top-counters"
design = "designs/fas_top_counters.json"
# Time-outs follow the planned size, which the limits now give as half the earlier figure.
patience = 2

[files]
synth = "build/fas_top_counters/synth/fas_top.v"
def = "build/fas_top_counters/8_counters.def"
gds = "build/fas_top_counters/8_counters.gds"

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

# The ECO keeps every 1.0 cell where the released top has it. It adds the
# new registers and their cones (counters_*, the registers by their RTL
# names), leaf buffers for the new registers (counters_clock_buffer_*), and
# changes the read data registers, whose cone it replaces, and the flops that
# follow a new register on a scan chain. The cells of the old read mux that
# the change leaves without a load are removed. scripts/eco_cones.py prints
# this list (build/fas_top_counters/names.txt).
[frozen]
start = "build/fas_top/7_eco.def"
keep = ["ports", "clock_tree", "logic", "placement", "pins", "pin_order", "outline"]
reason = "release 1.1 is the plane frame counters as an ECO on the routed 1.0 top"
except = [
  "counters_*",
  "u_crossbar.plane_first*",
  "u_ahb.plane_first_q*",
  "u_ahb.plane_frames*",
  "u_ahb.ahb_hrdata*",
  # flops that now follow a new register on a scan chain
  "u_reset.pipe[0]$_DFF_P_",
  "gen_credit[1].u_credit.sched_valid$_SDFF_PP0_",
  "gen_credit[2].u_credit.entry_dest[2][0]$_DFFE_PP_",
  "gen_credit[3].u_credit.entry_limit[1][0]$_DFFE_PP_",
  "u_crossbar.plane_data[1336]$_SDFF_PP0_",
  "gen_credit[2].u_credit.sched_limit[3]$_DFFE_PP_",
  "gen_credit[1].u_credit.read_pointer[1]$_SDFFE_PP0P_",
  "gen_credit[3].u_credit.entry_dest[2][2]$_DFFE_PP_",
  "gen_pipe[3].u_pipe.slice_dec_plane[0]$_DFF_P_",
  # cells of the old read mux, removed
  "_18683_", "_18682_", "_18681_", "_18680_", "_18679_", "_18678_",
  "_18677_", "rebuffer11507", "_18676_", "_18675_", "_18674_", "_18672_",
  "_18671_", "_18670_", "_18669_", "_18668_", "rebuffer11506", "_18667_",
  "_18666_", "_18665_", "_18664_", "_18663_", "_18662_", "_18661_",
  "_18660_", "_18659_", "_18658_", "_18657_", "_18656_", "_18655_",
  "_18654_", "_18653_", "_18652_", "_18651_", "_18650_", "_18649_",
  "_18648_", "_18647_", "_18646_", "_18645_", "rebuffer12186", "rebuffer9803",
  "_18644_", "_18643_", "_18639_", "_18638_", "_18633_", "_18632_",
  "_18627_", "_18623_", "_18622_", "_18621_", "_18620_", "_18619_",
  "_18615_", "_18614_", "rebuffer9801", "_18840_", "_18839_", "_18838_",
  "_18837_", "_18836_", "_18835_", "_18834_", "_18833_", "_18832_",
  "_18831_", "_18829_", "_18609_", "_18608_", "_18607_", "_18604_",
  "_18603_", "_18826_", "_18825_", "_18823_", "_18822_", "_18821_",
  "_18820_", "_18819_", "rebuffer9350", "_18818_", "_18814_", "_18813_",
  "rebuffer11515", "rebuffer11514", "_18812_", "_18811_", "_18809_", "_18808_",
  "_18807_", "_18806_", "rebuffer11513", "rebuffer11512", "rebuffer12197", "_18805_",
  "_18804_", "rebuffer12196", "_18798_", "_18797_", "rebuffer12195", "_18791_",
  "_18790_", "_18788_", "_18787_", "_18786_", "_18785_", "rebuffer12194",
  "_18784_", "_18783_", "_18782_", "_18781_", "_18780_", "_18779_",
  "_18778_", "rebuffer12193", "_18777_", "_18776_", "_18775_", "_18773_",
  "rebuffer12192", "_18770_", "_18769_", "_18765_", "_18764_", "_18763_",
  "_18762_", "_18760_", "_18759_", "_18758_", "_18757_", "rebuffer12185",
  "rebuffer12184", "rebuffer9802", "_18598_", "_18597_", "_18580_", "_18570_",
  "rebuffer12191", "_18756_", "_18755_", "_18753_", "_18752_", "_18751_",
  "_18750_", "rebuffer12190", "_18749_", "_18748_", "rebuffer12189", "_18742_",
  "_18741_", "_18737_", "_18736_", "rebuffer12188", "_18735_", "_18734_",
  "_18728_", "_18730_", "rebuffer12187", "_18725_", "_18724_", "_18723_",
  "_18722_", "_18721_", "_18720_", "_18719_", "_18718_", "_18717_",
  "_18716_", "_18715_", "_18714_", "_18713_", "_18712_", "rebuffer12140",
  "_18711_", "_18710_", "_18706_", "_18705_", "rebuffer12139", "rebuffer12138",
  "_18704_", "_18703_", "_18700_", "_18702_", "rebuffer8836", "rebuffer12137",
  "_18697_", "_18696_", "_18692_", "_18691_", "_18690_", "_18689_",
  "_18686_", "_18688_", "_18687_", "_18552_", "_18551_", "_18550_",
  "_18549_", "_18546_", "_18545_", "_18539_", "_18538_", "_18537_",
  "_18529_", "_18528_", "_18526_", "_18525_"
]

# Goals of the ECO
# The patched synthesis adds 1,392 gates and 272 registers to the cones, and
# the repair and clock buffers come on top; at most 2,500 cells may be added.
[[goal]]
figure = "cells_added"
max = 2500

# The released 1.0 outline does not move.
[[goal]]
figure = "die_area_um2"
min = 135273
max = 135274

# hardened partitions
[[macro]]
name = "fas_slice"
lef = "build/fas_slice/views/fas_slice.lef"
gds = "build/fas_slice/6_final.gds"
lib = { slow = "build/fas_slice/views/fas_slice_ss.lib", typical = "build/fas_slice/views/fas_slice_tt.lib", fast = "build/fas_slice/views/fas_slice_ff.lib" }

[[macro]]
name = "fas_sched"
lef = "build/fas_sched/views/fas_sched.lef"
gds = "build/fas_sched/6_final.gds"
lib = { slow = "build/fas_sched/views/fas_sched_ss.lib", typical = "build/fas_sched/views/fas_sched_tt.lib", fast = "build/fas_sched/views/fas_sched_ff.lib" }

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
