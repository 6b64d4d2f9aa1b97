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
  "u_crossbar.plane_data[951]$_SDFF_PP0_",
  "u_crossbar.plane_data[1019]$_SDFF_PP0_",
  "gen_credit[3].u_credit.entry_dest[3][3]$_DFFE_PP_",
  "gen_credit[3].u_credit.entry_limit[2][6]$_DFFE_PP_",
  "gen_credit[4].u_credit.entry_dest[1][5]$_DFFE_PP_",
  "gen_credit[4].u_credit.entry_limit[3][3]$_DFFE_PP_",
  "u_crossbar.plane_data[1248]$_SDFF_PP0_",
  "u_crossbar.plane_data[1029]$_SDFF_PP0_",
  "gen_credit[2].u_credit.sched_limit[1]$_DFFE_PP_",
  "u_ahb.ahb_hrdata[7]$_SDFF_PP0_",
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
  "_18644_", "_18643_", "_18642_", "_18641_", "_18640_", "_18639_",
  "_18638_", "_18637_", "_18636_", "_18635_", "_18634_", "_18633_",
  "_18632_", "_18631_", "_18630_", "_18629_", "_18628_", "_18627_",
  "_18624_", "_18623_", "_18622_", "_18621_", "_18620_", "_18619_",
  "_18618_", "_18617_", "_18616_", "_18615_", "_18614_", "_18613_",
  "_18612_", "_18611_", "_18610_", "rebuffer9801", "_18840_", "_18839_",
  "_18838_", "_18837_", "_18836_", "_18835_", "_18834_", "_18833_",
  "_18832_", "_18831_", "_18830_", "_18829_", "_18828_", "_18827_",
  "_18609_", "_18608_", "_18607_", "_18606_", "_18605_", "_18604_",
  "_18603_", "_18602_", "_18601_", "_18600_", "_18599_", "_18826_",
  "_18825_", "_18824_", "_18823_", "_18822_", "_18821_", "_18820_",
  "_18819_", "rebuffer9350", "_18818_", "_18817_", "_18816_", "_18815_",
  "_18814_", "_18813_", "rebuffer11515", "rebuffer11514", "_18812_", "_18811_",
  "_18810_", "_18809_", "_18808_", "_18807_", "_18806_", "rebuffer11513",
  "rebuffer11512", "rebuffer12197", "_18805_", "_18804_", "_18801_", "_18803_",
  "_18799_", "_18802_", "_18800_", "rebuffer12196", "_18798_", "_18797_",
  "_18794_", "_18796_", "_18792_", "_18795_", "_18793_", "rebuffer12195",
  "_18791_", "_18790_", "_18789_", "_18788_", "_18787_", "_18786_",
  "_18785_", "rebuffer12194", "_18784_", "_18783_", "_18782_", "_18781_",
  "_18780_", "_18779_", "_18778_", "rebuffer12193", "_18777_", "_18776_",
  "_18775_", "_18774_", "_18773_", "_18772_", "_18771_", "rebuffer12192",
  "_18770_", "_18769_", "_18768_", "_18767_", "_18766_", "_18765_",
  "_18764_", "_18763_", "_18762_", "_18761_", "_18760_", "_18759_",
  "_18758_", "_18757_", "rebuffer12185", "rebuffer12184", "rebuffer9802", "_18598_",
  "_18597_", "_18596_", "_18595_", "_18594_", "_18592_", "_18591_",
  "_18590_", "_18589_", "_18588_", "_18587_", "_18586_", "_18584_",
  "_18580_", "_18579_", "_18578_", "_18577_", "_18575_", "_18574_",
  "_18573_", "_18570_", "_18569_", "_18565_", "_18560_", "_18556_",
  "rebuffer12191", "_18756_", "_18755_", "_18754_", "_18753_", "_18752_",
  "_18751_", "_18750_", "rebuffer12190", "_18749_", "_18748_", "_18747_",
  "_18746_", "_18745_", "rebuffer8821", "rebuffer12047", "_18744_", "_18743_",
  "rebuffer12189", "_18742_", "_18741_", "_18740_", "rebuffer8813", "rebuffer8833",
  "rebuffer8835", "_18739_", "rebuffer8817", "rebuffer8778", "_18738_", "_18737_",
  "rebuffer8831", "_18736_", "rebuffer12188", "_18735_", "_18734_", "_18728_",
  "_18727_", "rebuffer8815", "_18730_", "rebuffer8819", "_18726_", "rebuffer8829",
  "rebuffer8825", "rebuffer8827", "_18729_", "rebuffer12187", "_18725_", "_18724_",
  "_18723_", "_18722_", "_18721_", "_18720_", "_18719_", "rebuffer8823",
  "_18718_", "_18717_", "_18716_", "_18715_", "_18714_", "_18713_",
  "_18712_", "rebuffer12140", "_18711_", "_18710_", "_18709_", "_18708_",
  "_18707_", "_18706_", "_18705_", "rebuffer12139", "rebuffer12138", "_18704_",
  "_18703_", "_18701_", "_18699_", "_18700_", "_18702_", "rebuffer8836",
  "_18673_", "_18698_", "rebuffer12137", "_18697_", "_18696_", "_18695_",
  "_18694_", "_18693_", "_18692_", "_18691_", "_18690_", "_18689_",
  "_18686_", "rebuffer8822", "_18562_", "rebuffer8834", "_18583_", "rebuffer8777",
  "_18581_", "_18685_", "rebuffer8814", "_18555_", "rebuffer8812", "_18554_",
  "rebuffer8820", "_18559_", "_18688_", "rebuffer8818", "_18558_", "rebuffer8776",
  "_18561_", "rebuffer8832", "_18582_", "_18684_", "rebuffer8828", "_18567_",
  "rebuffer8824", "_18564_", "rebuffer8826", "_18566_", "_18626_", "_18625_",
  "_18687_", "rebuffer8830", "_18568_", "_18563_", "rebuffer8811", "_18553_",
  "rebuffer8816", "_18557_", "rebuffer7451", "_18552_", "_18551_", "_18550_",
  "_18549_", "_18547_", "_18546_", "_18545_", "_18544_", "_18543_",
  "_18542_", "_18541_", "_18539_", "_18538_", "_18537_", "_18536_",
  "_18535_", "_18534_", "rebuffer8775", "_18533_", "_18532_", "rebuffer8703",
  "_18531_", "rebuffer8774", "_18530_", "_18529_", "_18528_", "_18527_",
  "_18526_", "_18525_", "_18514_", "_18508_", "_18505_", "rebuffer726"
]

# Goals of the ECO
# The patched synthesis gives 1,554 gates and 272 registers in the cones, and
# the repair and clock buffers come on top; at most 2,500 cells may be added.
[[goal]]
figure = "cells_added"
max = 2500

# The released 1.0 outline does not move: 353.322 x 382.860 um is
# 135,272.86 um2, and one database unit more or less on either side moves it
# by 0.35 um2 or more, out of this window.
[[goal]]
figure = "die_area_um2"
min = 135272.8
max = 135272.9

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
