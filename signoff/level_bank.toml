# ============================================================================
# level_bank.toml
# Sign-off configuration of the level bank partition
# ============================================================================
include = "signoff/level_bank.limits.toml"
design = "designs/level_bank.json"

# The build folder; -D flow=... judges a build made in another folder.
[vars]
flow = "build/flow"

[files]
synth = "$flow/level_bank/1_synth.v"
odb   = "$flow/level_bank/6_final.odb"
gds   = "$flow/level_bank/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/level_bank.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/level_bank.shift.sdc"]

# Macros
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# The lanes' register files, since the bank is tested in the top's bench
[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after placement"

# Port budgets, every mode: each port is registered on both sides, and the
# period is shared 270 / 430 / 270 ps between launching level, top and
# capturing level. In shift mode the scan ports take the top's 2 ns shift
# budget plus 0.5 ns across the top; in func mode the functional budget.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 3.0
