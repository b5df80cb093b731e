# ------------------------------------------------------------------
# monetite_sch.toml
# Sign-off configuration of the Monetite-SCH block
# ------------------------------------------------------------------

include = ["signoff/monetite_sch.limits.toml", "signoff/monetite_sch.common.toml"]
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
# Benches
# ------------------------------------------------------------------

# design.json holds twelve runs, the most that one bench may have, so the
# full-queue latency case runs as a second bench of the same files. Sign-off
# counts it in coverage and mutants, but not at a release or in gatesim.
[[extra_bench]]
top       = "monetite_sch_tb"
files     = ["tb/monetite_sch_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=latency_queue"]

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

[[rebuilt]]
committed = "views/monetite_sch.lef"
built     = "build/monetite_sch/views/monetite_sch.lef"

[[rebuilt]]
committed = "views/monetite_sch_ss.lib"
built     = "build/monetite_sch/views/monetite_sch_ss.lib"

[[rebuilt]]
committed = "views/monetite_sch_tt.lib"
built     = "build/monetite_sch/views/monetite_sch_tt.lib"

[[rebuilt]]
committed = "views/monetite_sch_ff.lib"
built     = "build/monetite_sch/views/monetite_sch_ff.lib"

[[rebuilt]]
committed = "views/monetite_sch_pins.txt"
built     = "build/monetite_sch/views/monetite_sch_pins.txt"

# ------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------

# Power over the rebuild window: 107.64 mW for release 1.1, less the 33.05 mW
# that the SRAM clock gates remove at the rebuild's enable duties, plus about
# 0.1 mW for the 20 gates themselves, gives 74.7 mW. The queue entries' late
# flags, nine-bit stamps and 16 flag clock gates add 0.28 mW, measured against
# release 1.3 rebuilt with the same tools (74.53 mW), most of it in the clock
# tree, so the goal is 75.0 mW.
[[goal]]
figure = "power_mw"
max    = 75.0
