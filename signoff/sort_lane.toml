# ============================================================================
# sort_lane.toml
# Sign-off configuration of the sort lane partition
# ============================================================================
include = "signoff/sort_lane.limits.toml"
design = "designs/sort_lane.json"

# The build folder; -D flow=... judges a build made in another folder.
[vars]
flow = "build/flow"

[files]
synth = "$flow/sort_lane/1_synth.v"
odb   = "$flow/sort_lane/6_final.odb"
gds   = "$flow/sort_lane/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/sort_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sort_lane.shift.sdc"]

# Macros, the bank's memories too, since the lane is tested in the top's
# bench
[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# The lane takes each side in turn, bid then ask, in its own side register,
# so the record's side bit is never read.
[[allow]]
what   = "unread_input"
names  = ["rec_data[78]"]
reason = "the lane sequences sides itself and does not read the record's side bit"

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
