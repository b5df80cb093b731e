# ------------------------------------------------------------------
# monetite_sch.toml
# Sign-off configuration of the Monetite-SCH block
# ------------------------------------------------------------------

include = "signoff/monetite_sch.limits.toml"
design  = "design.json"

[files]
synth = "build/monetite_sch/synth/synth.v"
def   = "build/monetite_sch/final/final.def"
gds   = "build/monetite_sch/final/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

# ------------------------------------------------------------------
# Port budgets beyond the specification's
# ------------------------------------------------------------------

# The chains and BIST flags are idle in func and mbist and take the
# fabric budgets there.
[[timing.port]]
name      = "scan_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "mbist_*"
modes     = ["func", "mbist"]
output_ns = [0.0, 0.5]

# In shift every register runs on scan_clk, and the tester sees all
# data ports on that clock.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"
