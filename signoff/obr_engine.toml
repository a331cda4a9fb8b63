# ============================================================================
# obr_engine.toml
# Sign-off configuration of the top level
# ============================================================================
include = ["signoff/obr_engine.limits.toml", "signoff/obr_engine.power.toml"]
design = "design.json"
patience = 4

# The top's own build folder; -D top_flow=... judges a top that was built
# in another folder, and -D bank_flow=... or lane_flow=... takes a
# partition's views from another build folder.
[vars]
top_flow  = "build/flow"
bank_flow = "build/flow"
lane_flow = "build/flow"

[files]
synth = "$top_flow/obr_engine/1_synth.v"
odb   = "$top_flow/obr_engine/6_final.odb"
gds   = "$top_flow/obr_engine/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/obr_engine.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/obr_engine.shift.sdc"]

# Macros
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "sort_lane"
lef  = "$lane_flow/sort_lane/sort_lane.lef"
gds  = "$lane_flow/sort_lane/6_final.gds"
lib  = { slow = "$lane_flow/sort_lane/sort_lane_slow.lib", fast = "$lane_flow/sort_lane/sort_lane_fast.lib", typical = "$lane_flow/sort_lane/sort_lane_typical.lib" }

[[macro]]
name = "level_bank"
lef  = "$bank_flow/level_bank/level_bank.lef"
gds  = "$bank_flow/level_bank/6_final.gds"
lib  = { slow = "$bank_flow/level_bank/level_bank_slow.lib", fast = "$bank_flow/level_bank/level_bank_fast.lib", typical = "$bank_flow/level_bank/level_bank_typical.lib" }

# Reserved record fields
[[allow]]
what   = "unread_input"
names  = [
  # record 0, bits 31:12
  "snap_data[12]",  "snap_data[13]",  "snap_data[14]",  "snap_data[15]",  "snap_data[16]",
  "snap_data[17]",  "snap_data[18]",  "snap_data[19]",  "snap_data[20]",  "snap_data[21]",
  "snap_data[22]",  "snap_data[23]",  "snap_data[24]",  "snap_data[25]",  "snap_data[26]",
  "snap_data[27]",  "snap_data[28]",  "snap_data[29]",  "snap_data[30]",  "snap_data[31]",
  # record 0, bits 117:96
  "snap_data[96]",  "snap_data[97]",  "snap_data[98]",  "snap_data[99]",  "snap_data[100]",
  "snap_data[101]", "snap_data[102]", "snap_data[103]", "snap_data[104]", "snap_data[105]",
  "snap_data[106]", "snap_data[107]", "snap_data[108]", "snap_data[109]", "snap_data[110]",
  "snap_data[111]", "snap_data[112]", "snap_data[113]", "snap_data[114]", "snap_data[115]",
  "snap_data[116]", "snap_data[117]",
  # record 1, bits 159:140
  "snap_data[140]", "snap_data[141]", "snap_data[142]", "snap_data[143]", "snap_data[144]",
  "snap_data[145]", "snap_data[146]", "snap_data[147]", "snap_data[148]", "snap_data[149]",
  "snap_data[150]", "snap_data[151]", "snap_data[152]", "snap_data[153]", "snap_data[154]",
  "snap_data[155]", "snap_data[156]", "snap_data[157]", "snap_data[158]", "snap_data[159]",
  # record 1, bits 245:224
  "snap_data[224]", "snap_data[225]", "snap_data[226]", "snap_data[227]", "snap_data[228]",
  "snap_data[229]", "snap_data[230]", "snap_data[231]", "snap_data[232]", "snap_data[233]",
  "snap_data[234]", "snap_data[235]", "snap_data[236]", "snap_data[237]", "snap_data[238]",
  "snap_data[239]", "snap_data[240]", "snap_data[241]", "snap_data[242]", "snap_data[243]",
  "snap_data[244]", "snap_data[245]",
  # record 2, bits 287:268
  "snap_data[268]", "snap_data[269]", "snap_data[270]", "snap_data[271]", "snap_data[272]",
  "snap_data[273]", "snap_data[274]", "snap_data[275]", "snap_data[276]", "snap_data[277]",
  "snap_data[278]", "snap_data[279]", "snap_data[280]", "snap_data[281]", "snap_data[282]",
  "snap_data[283]", "snap_data[284]", "snap_data[285]", "snap_data[286]", "snap_data[287]",
  # record 2, bits 373:352
  "snap_data[352]", "snap_data[353]", "snap_data[354]", "snap_data[355]", "snap_data[356]",
  "snap_data[357]", "snap_data[358]", "snap_data[359]", "snap_data[360]", "snap_data[361]",
  "snap_data[362]", "snap_data[363]", "snap_data[364]", "snap_data[365]", "snap_data[366]",
  "snap_data[367]", "snap_data[368]", "snap_data[369]", "snap_data[370]", "snap_data[371]",
  "snap_data[372]", "snap_data[373]",
  # record 3, bits 415:396
  "snap_data[396]", "snap_data[397]", "snap_data[398]", "snap_data[399]", "snap_data[400]",
  "snap_data[401]", "snap_data[402]", "snap_data[403]", "snap_data[404]", "snap_data[405]",
  "snap_data[406]", "snap_data[407]", "snap_data[408]", "snap_data[409]", "snap_data[410]",
  "snap_data[411]", "snap_data[412]", "snap_data[413]", "snap_data[414]", "snap_data[415]",
  # record 3, bits 501:480
  "snap_data[480]", "snap_data[481]", "snap_data[482]", "snap_data[483]", "snap_data[484]",
  "snap_data[485]", "snap_data[486]", "snap_data[487]", "snap_data[488]", "snap_data[489]",
  "snap_data[490]", "snap_data[491]", "snap_data[492]", "snap_data[493]", "snap_data[494]",
  "snap_data[495]", "snap_data[496]", "snap_data[497]", "snap_data[498]", "snap_data[499]",
  "snap_data[500]", "snap_data[501]"
]
reason = "bits 117:96 and 31:12 of each record are reserved, and the decoder ignores them (Interfaces, Section 3)"

# Unused register write bits
[[allow]]
what   = "unread_input"
names  = [
  "reg_wdata[6]",  "reg_wdata[8]",  "reg_wdata[9]",  "reg_wdata[10]", "reg_wdata[11]",
  "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]",
  "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]",
  "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]",
  "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"
]
reason = "no register takes write data at bit 6 or bits 31:8, since CONTROL uses bits 1:0 and STATUS bits 5:0 and 7 (Interfaces, Section 11)"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after placement"

# Scan ports in functional mode: scan_in reaches only scan inputs, and the
# last flop of each chain is functional, so scan_out keeps a functional budget
[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 2.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.4]

# Port budgets in scan shift mode: the functional budgets, and 2 ns of the
# 10 ns shift clock at the scan ports
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = ["snap_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = ["upd_*", "busy_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = ["cons_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]
load_ff   = 10.0

[[timing.port]]
name      = ["reg_*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Crossings between reg_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from   = ["access_request", "access_done"]
reason = "the register port's request and the core's acknowledge, each held until the other side answers, through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_reset.u_core_reset_sync.stage1_q"]
reason = "asynchronous core reset, released through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["u_register_port.u_reg_reset_sync.stage1_q"]
reason = "asynchronous register-port reset, released through its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["access_write", "access_addr", "access_wdata"]
to     = ["u_registers.write_q", "u_registers.addr_q", "u_registers.wdata_q", "u_registers.wdata_reserved_q"]
reason = "held by the register port while an access is open; the core captures them once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from   = ["access_rdata"]
to     = ["reg_rdata"]
reason = "held by the core until the request falls; the port captures it once the synchronized acknowledge is seen"

# Scan inputs in functional mode
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_bank.scan_in", "u_lane*.scan_in"]
reason = "scan inputs reach only the partitions' chain inputs, which scan_en deselects in functional mode"
