# ------------------------------------------------------------------------------
# kajaani_txp_1_7.toml
# Sign-off configuration of release 1.7
# ------------------------------------------------------------------------------

# A new layout in the floorplan of 1.5, so the grid and feed points of 1.5
# stand. Included files add up, so 1.7 carries the modes, macros, scan,
# crossings and ports of kajaani_txp_1_4.common.toml itself. Only the
# crossings differ: the ring node's synchronizer of the core reset state is
# reset from rst_core_n, so it is a reset crossing and no longer a
# synchronizer of u_clkrst.u_core_reset_sync.
include = ["signoff/kajaani_txp.limits.toml", "signoff/power_sources_1_5.toml"]
name    = "kajaani_txp_1_7"
design  = "repair/design.json"

[vars]
synth_dir = "build/synth_1_7"
final_dir = "build/final_1_7"

[files]
synth = "$synth_dir/kajaani_txp.v"
def   = "$final_dir/kajaani_txp.def"
gds   = "$final_dir/kajaani_txp.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints_1_7/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints_1_7/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x256"
model = ["wide/sim/fakeram7_256x256.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched into 16 chains after placement"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_ring_n"]
reason = "asynchronous resets, asserted at once and released through two-stage synchronizers, the ring node's copy of the core reset among them"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.request", "u_cfg.acknowledge"]
reason = "request and acknowledge of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.access_hold", "u_cfg.read_hold"]
reason = "the access is held from request until acknowledge, and the read data is loaded only with the acknowledge"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = [
  "host_cpl_data[16]", "host_cpl_data[17]", "host_cpl_data[18]", "host_cpl_data[19]", "host_cpl_data[20]", "host_cpl_data[21]", "host_cpl_data[22]", "host_cpl_data[23]",
  "host_cpl_data[24]", "host_cpl_data[25]", "host_cpl_data[26]", "host_cpl_data[27]", "host_cpl_data[28]", "host_cpl_data[29]", "host_cpl_data[30]", "host_cpl_data[31]",
  "host_cpl_data[48]", "host_cpl_data[49]", "host_cpl_data[50]", "host_cpl_data[51]", "host_cpl_data[52]", "host_cpl_data[53]", "host_cpl_data[54]", "host_cpl_data[55]",
  "host_cpl_data[56]", "host_cpl_data[57]", "host_cpl_data[58]", "host_cpl_data[59]", "host_cpl_data[60]", "host_cpl_data[61]", "host_cpl_data[62]", "host_cpl_data[63]",
  "host_cpl_data[80]", "host_cpl_data[81]", "host_cpl_data[82]", "host_cpl_data[83]", "host_cpl_data[84]", "host_cpl_data[85]", "host_cpl_data[86]", "host_cpl_data[87]",
  "host_cpl_data[88]", "host_cpl_data[89]", "host_cpl_data[90]", "host_cpl_data[91]", "host_cpl_data[92]", "host_cpl_data[93]", "host_cpl_data[94]", "host_cpl_data[95]",
  "host_cpl_data[112]", "host_cpl_data[113]", "host_cpl_data[114]", "host_cpl_data[115]", "host_cpl_data[116]", "host_cpl_data[117]", "host_cpl_data[118]", "host_cpl_data[119]",
  "host_cpl_data[120]", "host_cpl_data[121]", "host_cpl_data[122]", "host_cpl_data[123]", "host_cpl_data[124]", "host_cpl_data[125]", "host_cpl_data[126]", "host_cpl_data[127]",
  "host_cpl_data[144]", "host_cpl_data[145]", "host_cpl_data[146]", "host_cpl_data[147]", "host_cpl_data[148]", "host_cpl_data[149]", "host_cpl_data[150]", "host_cpl_data[151]",
  "host_cpl_data[152]", "host_cpl_data[153]", "host_cpl_data[154]", "host_cpl_data[155]", "host_cpl_data[156]", "host_cpl_data[157]", "host_cpl_data[158]", "host_cpl_data[159]",
  "host_cpl_data[176]", "host_cpl_data[177]", "host_cpl_data[178]", "host_cpl_data[179]", "host_cpl_data[180]", "host_cpl_data[181]", "host_cpl_data[182]", "host_cpl_data[183]",
  "host_cpl_data[184]", "host_cpl_data[185]", "host_cpl_data[186]", "host_cpl_data[187]", "host_cpl_data[188]", "host_cpl_data[189]", "host_cpl_data[190]", "host_cpl_data[191]",
  "host_cpl_data[208]", "host_cpl_data[209]", "host_cpl_data[210]", "host_cpl_data[211]", "host_cpl_data[212]", "host_cpl_data[213]", "host_cpl_data[214]", "host_cpl_data[215]",
  "host_cpl_data[216]", "host_cpl_data[217]", "host_cpl_data[218]", "host_cpl_data[219]", "host_cpl_data[220]", "host_cpl_data[221]", "host_cpl_data[222]", "host_cpl_data[223]",
  "host_cpl_data[240]", "host_cpl_data[241]", "host_cpl_data[242]", "host_cpl_data[243]", "host_cpl_data[244]", "host_cpl_data[245]", "host_cpl_data[246]", "host_cpl_data[247]",
  "host_cpl_data[248]", "host_cpl_data[249]", "host_cpl_data[250]", "host_cpl_data[251]", "host_cpl_data[252]", "host_cpl_data[253]", "host_cpl_data[254]", "host_cpl_data[255]",
  "host_cpl_data[272]", "host_cpl_data[273]", "host_cpl_data[274]", "host_cpl_data[275]", "host_cpl_data[276]", "host_cpl_data[277]", "host_cpl_data[278]", "host_cpl_data[279]",
  "host_cpl_data[280]", "host_cpl_data[281]", "host_cpl_data[282]", "host_cpl_data[283]", "host_cpl_data[284]", "host_cpl_data[285]", "host_cpl_data[286]", "host_cpl_data[287]",
  "host_cpl_data[304]", "host_cpl_data[305]", "host_cpl_data[306]", "host_cpl_data[307]", "host_cpl_data[308]", "host_cpl_data[309]", "host_cpl_data[310]", "host_cpl_data[311]",
  "host_cpl_data[312]", "host_cpl_data[313]", "host_cpl_data[314]", "host_cpl_data[315]", "host_cpl_data[316]", "host_cpl_data[317]", "host_cpl_data[318]", "host_cpl_data[319]",
  "host_cpl_data[336]", "host_cpl_data[337]", "host_cpl_data[338]", "host_cpl_data[339]", "host_cpl_data[340]", "host_cpl_data[341]", "host_cpl_data[342]", "host_cpl_data[343]",
  "host_cpl_data[344]", "host_cpl_data[345]", "host_cpl_data[346]", "host_cpl_data[347]", "host_cpl_data[348]", "host_cpl_data[349]", "host_cpl_data[350]", "host_cpl_data[351]",
  "host_cpl_data[368]", "host_cpl_data[369]", "host_cpl_data[370]", "host_cpl_data[371]", "host_cpl_data[372]", "host_cpl_data[373]", "host_cpl_data[374]", "host_cpl_data[375]",
  "host_cpl_data[376]", "host_cpl_data[377]", "host_cpl_data[378]", "host_cpl_data[379]", "host_cpl_data[380]", "host_cpl_data[381]", "host_cpl_data[382]", "host_cpl_data[383]",
  "host_cpl_data[400]", "host_cpl_data[401]", "host_cpl_data[402]", "host_cpl_data[403]", "host_cpl_data[404]", "host_cpl_data[405]", "host_cpl_data[406]", "host_cpl_data[407]",
  "host_cpl_data[408]", "host_cpl_data[409]", "host_cpl_data[410]", "host_cpl_data[411]", "host_cpl_data[412]", "host_cpl_data[413]", "host_cpl_data[414]", "host_cpl_data[415]",
  "host_cpl_data[432]", "host_cpl_data[433]", "host_cpl_data[434]", "host_cpl_data[435]", "host_cpl_data[436]", "host_cpl_data[437]", "host_cpl_data[438]", "host_cpl_data[439]",
  "host_cpl_data[440]", "host_cpl_data[441]", "host_cpl_data[442]", "host_cpl_data[443]", "host_cpl_data[444]", "host_cpl_data[445]", "host_cpl_data[446]", "host_cpl_data[447]",
  "host_cpl_data[464]", "host_cpl_data[465]", "host_cpl_data[466]", "host_cpl_data[467]", "host_cpl_data[468]", "host_cpl_data[469]", "host_cpl_data[470]", "host_cpl_data[471]",
  "host_cpl_data[472]", "host_cpl_data[473]", "host_cpl_data[474]", "host_cpl_data[475]", "host_cpl_data[476]", "host_cpl_data[477]", "host_cpl_data[478]", "host_cpl_data[479]",
  "host_cpl_data[496]", "host_cpl_data[497]", "host_cpl_data[498]", "host_cpl_data[499]", "host_cpl_data[500]", "host_cpl_data[501]", "host_cpl_data[502]", "host_cpl_data[503]",
  "host_cpl_data[504]", "host_cpl_data[505]", "host_cpl_data[506]", "host_cpl_data[507]", "host_cpl_data[508]", "host_cpl_data[509]", "host_cpl_data[510]", "host_cpl_data[511]",
]
reason = "the upper half of each 32-bit completion slot holds no producer index"

[[allow]]
what   = "unread_input"
names  = [
  "hint_data[30]", "hint_data[31]", "hint_data[32]", "hint_data[33]", "hint_data[34]", "hint_data[35]", "hint_data[36]", "hint_data[37]",
  "hint_data[38]", "hint_data[39]", "hint_data[40]", "hint_data[41]", "hint_data[42]", "hint_data[43]", "hint_data[44]", "hint_data[45]",
  "hint_data[46]", "hint_data[47]", "hint_data[48]", "hint_data[49]", "hint_data[50]", "hint_data[51]", "hint_data[52]", "hint_data[53]",
  "hint_data[54]", "hint_data[55]", "hint_data[56]", "hint_data[57]", "hint_data[58]", "hint_data[59]", "hint_data[60]", "hint_data[61]",
  "hint_data[62]", "hint_data[63]",
]
reason = "reserved doorbell bits"

[[allow]]
what   = "constant_output"
names  = ["host_req_addr[0]", "host_req_addr[1]", "host_req_addr[2]", "host_req_addr[3]", "host_req_addr[4]", "host_req_addr[5]"]
reason = "requests read whole 64-byte lines, so the low address bits are zero"

# ------------------------------------------------------------------------------
# Port budgets beyond the specification's
# ------------------------------------------------------------------------------

# Scan ports are timed against the clock of their chain in both modes, with
# the host port's budgets, since they stand on the same tester interface.
[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# In shift the functional ports keep their functional budgets against the
# 10 ns clocks, so that no port is left without a delay.
[[timing.port]]
name      = "div_sync"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "host_*"
modes     = ["shift"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "fch_ready"
modes     = ["shift"]
input_ns  = [0.0, 1.25]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "fch_*"
modes     = ["shift"]
output_ns = [0.0, 1.1]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "hint_*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "ring_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# ------------------------------------------------------------------------------
# Macro power
# ------------------------------------------------------------------------------

# The wide macro loads the grid with the sum of the two fakeram_256x128
# that it replaces, as in 1.5.
[power]
macro_mw.fakeram7_256x256 = 5.0

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# The die of 1.5 (specification section 17)
[[goal]]
figure = "die_area_um2"
max    = 20805.6

# The polls, cell area and power of 1.5 (specification section 17.7), since
# the repair adds no unit
[[goal]]
figure = "bench_combined_polls_per_16_slots"
min    = 15

[[goal]]
figure = "cell_area_um2"
max    = 4520

[[goal]]
figure = "power_mw"
max    = 38.8

# Revisits granted after a beat that was accepted while they were due, as
# in 1.6. The bare figure is read from one run only, so the largest count
# over every run that prints it is bounded.
[[goal]]
figure = "bench_max_displaced_revisits"
max    = 0
