# ============================================================================
# obr_engine.toml
# Sign-off configuration of the top level
# ============================================================================
include = ["signoff/obr_engine.limits.toml", "signoff/obr_engine.power.toml"]
design = "design.json"
patience = 4

# The top's own build folder; -D top_flow=... judges a top that was built
# in another folder on the same partitions.
[vars]
top_flow = "build/flow"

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
lef  = "build/flow/sort_lane/sort_lane.lef"
gds  = "build/flow/sort_lane/6_final.gds"
lib  = { slow = "build/flow/sort_lane/sort_lane_slow.lib", fast = "build/flow/sort_lane/sort_lane_fast.lib", typical = "build/flow/sort_lane/sort_lane_typical.lib" }

[[macro]]
name = "level_bank"
lef  = "build/flow/level_bank/level_bank.lef"
gds  = "build/flow/level_bank/6_final.gds"
lib  = { slow = "build/flow/level_bank/level_bank_slow.lib", fast = "build/flow/level_bank/level_bank_fast.lib", typical = "build/flow/level_bank/level_bank_typical.lib" }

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
