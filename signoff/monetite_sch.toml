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
# Power
# ------------------------------------------------------------------

# Bumps on M9: VDD on a 50 um grid from (12.5, 6.5) um, VSS half a pitch
# further in both directions, so each rail has three rows. Each 16 um bump pad
# feeds the three M9 straps of its net that run under it, at four points on
# each inside the core. The lists are written by scripts/bump_sources.py with
# the floorplan's figures (--offset-x 12.5 --offset-y 6.5 --mesh-pitch 5.556
# --die-width 211.734 --die-height 132.3 --strap-low 2.151 --strap-high
# 129.976).
[power]
sources.VDD = [
    ["M9",    6.944,    4.50], ["M9",    6.944,    8.50], ["M9",    6.944,   12.50], ["M9",   12.500,    4.50],
    ["M9",   12.500,    8.50], ["M9",   12.500,   12.50], ["M9",   18.056,    4.50], ["M9",   18.056,    8.50],
    ["M9",   18.056,   12.50], ["M9",   56.944,    4.50], ["M9",   56.944,    8.50], ["M9",   56.944,   12.50],
    ["M9",   62.500,    4.50], ["M9",   62.500,    8.50], ["M9",   62.500,   12.50], ["M9",   68.056,    4.50],
    ["M9",   68.056,    8.50], ["M9",   68.056,   12.50], ["M9",  106.944,    4.50], ["M9",  106.944,    8.50],
    ["M9",  106.944,   12.50], ["M9",  112.500,    4.50], ["M9",  112.500,    8.50], ["M9",  112.500,   12.50],
    ["M9",  118.056,    4.50], ["M9",  118.056,    8.50], ["M9",  118.056,   12.50], ["M9",  156.944,    4.50],
    ["M9",  156.944,    8.50], ["M9",  156.944,   12.50], ["M9",  162.500,    4.50], ["M9",  162.500,    8.50],
    ["M9",  162.500,   12.50], ["M9",  168.056,    4.50], ["M9",  168.056,    8.50], ["M9",  168.056,   12.50],
    ["M9",    6.944,   50.50], ["M9",    6.944,   54.50], ["M9",    6.944,   58.50], ["M9",    6.944,   62.50],
    ["M9",   12.500,   50.50], ["M9",   12.500,   54.50], ["M9",   12.500,   58.50], ["M9",   12.500,   62.50],
    ["M9",   18.056,   50.50], ["M9",   18.056,   54.50], ["M9",   18.056,   58.50], ["M9",   18.056,   62.50],
    ["M9",   56.944,   50.50], ["M9",   56.944,   54.50], ["M9",   56.944,   58.50], ["M9",   56.944,   62.50],
    ["M9",   62.500,   50.50], ["M9",   62.500,   54.50], ["M9",   62.500,   58.50], ["M9",   62.500,   62.50],
    ["M9",   68.056,   50.50], ["M9",   68.056,   54.50], ["M9",   68.056,   58.50], ["M9",   68.056,   62.50],
    ["M9",  106.944,   50.50], ["M9",  106.944,   54.50], ["M9",  106.944,   58.50], ["M9",  106.944,   62.50],
    ["M9",  112.500,   50.50], ["M9",  112.500,   54.50], ["M9",  112.500,   58.50], ["M9",  112.500,   62.50],
    ["M9",  118.056,   50.50], ["M9",  118.056,   54.50], ["M9",  118.056,   58.50], ["M9",  118.056,   62.50],
    ["M9",  156.944,   50.50], ["M9",  156.944,   54.50], ["M9",  156.944,   58.50], ["M9",  156.944,   62.50],
    ["M9",  162.500,   50.50], ["M9",  162.500,   54.50], ["M9",  162.500,   58.50], ["M9",  162.500,   62.50],
    ["M9",  168.056,   50.50], ["M9",  168.056,   54.50], ["M9",  168.056,   58.50], ["M9",  168.056,   62.50],
    ["M9",    6.944,  100.50], ["M9",    6.944,  104.50], ["M9",    6.944,  108.50], ["M9",    6.944,  112.50],
    ["M9",   12.500,  100.50], ["M9",   12.500,  104.50], ["M9",   12.500,  108.50], ["M9",   12.500,  112.50],
    ["M9",   18.056,  100.50], ["M9",   18.056,  104.50], ["M9",   18.056,  108.50], ["M9",   18.056,  112.50],
    ["M9",   56.944,  100.50], ["M9",   56.944,  104.50], ["M9",   56.944,  108.50], ["M9",   56.944,  112.50],
    ["M9",   62.500,  100.50], ["M9",   62.500,  104.50], ["M9",   62.500,  108.50], ["M9",   62.500,  112.50],
    ["M9",   68.056,  100.50], ["M9",   68.056,  104.50], ["M9",   68.056,  108.50], ["M9",   68.056,  112.50],
    ["M9",  106.944,  100.50], ["M9",  106.944,  104.50], ["M9",  106.944,  108.50], ["M9",  106.944,  112.50],
    ["M9",  112.500,  100.50], ["M9",  112.500,  104.50], ["M9",  112.500,  108.50], ["M9",  112.500,  112.50],
    ["M9",  118.056,  100.50], ["M9",  118.056,  104.50], ["M9",  118.056,  108.50], ["M9",  118.056,  112.50],
    ["M9",  156.944,  100.50], ["M9",  156.944,  104.50], ["M9",  156.944,  108.50], ["M9",  156.944,  112.50],
    ["M9",  162.500,  100.50], ["M9",  162.500,  104.50], ["M9",  162.500,  108.50], ["M9",  162.500,  112.50],
    ["M9",  168.056,  100.50], ["M9",  168.056,  104.50], ["M9",  168.056,  108.50], ["M9",  168.056,  112.50],
]
sources.VSS = [
    ["M9",   31.944,   25.50], ["M9",   31.944,   29.50], ["M9",   31.944,   33.50], ["M9",   31.944,   37.50],
    ["M9",   37.500,   25.50], ["M9",   37.500,   29.50], ["M9",   37.500,   33.50], ["M9",   37.500,   37.50],
    ["M9",   43.056,   25.50], ["M9",   43.056,   29.50], ["M9",   43.056,   33.50], ["M9",   43.056,   37.50],
    ["M9",   81.944,   25.50], ["M9",   81.944,   29.50], ["M9",   81.944,   33.50], ["M9",   81.944,   37.50],
    ["M9",   87.500,   25.50], ["M9",   87.500,   29.50], ["M9",   87.500,   33.50], ["M9",   87.500,   37.50],
    ["M9",   93.056,   25.50], ["M9",   93.056,   29.50], ["M9",   93.056,   33.50], ["M9",   93.056,   37.50],
    ["M9",  131.944,   25.50], ["M9",  131.944,   29.50], ["M9",  131.944,   33.50], ["M9",  131.944,   37.50],
    ["M9",  137.500,   25.50], ["M9",  137.500,   29.50], ["M9",  137.500,   33.50], ["M9",  137.500,   37.50],
    ["M9",  143.056,   25.50], ["M9",  143.056,   29.50], ["M9",  143.056,   33.50], ["M9",  143.056,   37.50],
    ["M9",  181.944,   25.50], ["M9",  181.944,   29.50], ["M9",  181.944,   33.50], ["M9",  181.944,   37.50],
    ["M9",  187.500,   25.50], ["M9",  187.500,   29.50], ["M9",  187.500,   33.50], ["M9",  187.500,   37.50],
    ["M9",  193.056,   25.50], ["M9",  193.056,   29.50], ["M9",  193.056,   33.50], ["M9",  193.056,   37.50],
    ["M9",   31.944,   75.50], ["M9",   31.944,   79.50], ["M9",   31.944,   83.50], ["M9",   31.944,   87.50],
    ["M9",   37.500,   75.50], ["M9",   37.500,   79.50], ["M9",   37.500,   83.50], ["M9",   37.500,   87.50],
    ["M9",   43.056,   75.50], ["M9",   43.056,   79.50], ["M9",   43.056,   83.50], ["M9",   43.056,   87.50],
    ["M9",   81.944,   75.50], ["M9",   81.944,   79.50], ["M9",   81.944,   83.50], ["M9",   81.944,   87.50],
    ["M9",   87.500,   75.50], ["M9",   87.500,   79.50], ["M9",   87.500,   83.50], ["M9",   87.500,   87.50],
    ["M9",   93.056,   75.50], ["M9",   93.056,   79.50], ["M9",   93.056,   83.50], ["M9",   93.056,   87.50],
    ["M9",  131.944,   75.50], ["M9",  131.944,   79.50], ["M9",  131.944,   83.50], ["M9",  131.944,   87.50],
    ["M9",  137.500,   75.50], ["M9",  137.500,   79.50], ["M9",  137.500,   83.50], ["M9",  137.500,   87.50],
    ["M9",  143.056,   75.50], ["M9",  143.056,   79.50], ["M9",  143.056,   83.50], ["M9",  143.056,   87.50],
    ["M9",  181.944,   75.50], ["M9",  181.944,   79.50], ["M9",  181.944,   83.50], ["M9",  181.944,   87.50],
    ["M9",  187.500,   75.50], ["M9",  187.500,   79.50], ["M9",  187.500,   83.50], ["M9",  187.500,   87.50],
    ["M9",  193.056,   75.50], ["M9",  193.056,   79.50], ["M9",  193.056,   83.50], ["M9",  193.056,   87.50],
    ["M9",   31.944,  125.50], ["M9",   31.944,  129.50], ["M9",   37.500,  125.50], ["M9",   37.500,  129.50],
    ["M9",   43.056,  125.50], ["M9",   43.056,  129.50], ["M9",   81.944,  125.50], ["M9",   81.944,  129.50],
    ["M9",   87.500,  125.50], ["M9",   87.500,  129.50], ["M9",   93.056,  125.50], ["M9",   93.056,  129.50],
    ["M9",  131.944,  125.50], ["M9",  131.944,  129.50], ["M9",  137.500,  125.50], ["M9",  137.500,  129.50],
    ["M9",  143.056,  125.50], ["M9",  143.056,  129.50], ["M9",  181.944,  125.50], ["M9",  181.944,  129.50],
    ["M9",  187.500,  125.50], ["M9",  187.500,  129.50], ["M9",  193.056,  125.50], ["M9",  193.056,  129.50],
]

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

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

# Each reset passes two flip-flops of its own clock before it reaches
# any register. In test_mode the synchronizers are bypassed, so the
# functional modes check the scheme and shift has an entry of its own.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ctl_rst_n"]
modes  = ["func", "mbist"]
reason = "outside resets, synchronized in u_core_reset and u_ctl_reset"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ctl_rst_n"]
modes  = ["shift"]
reason = "in test_mode the tester drives the resets straight to the registers, and they stay still during a shift"

# The BIST start is a level from outside, taken by a two-flop
# synchronizer. mbist_mode goes through the same kind of synchronizer,
# but every timed mode holds it by case analysis, so it is no crossing.
[[crossing]]
scheme = "synchroniser"
from   = ["mbist_start"]
modes  = ["func", "mbist"]
reason = "outside BIST start pin, synchronized in u_mbist.u_sync_start"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"

# ------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------

# The head pointer wraps from QUEUE_DEPTH - 1 to 0, so at a depth of 6
# it never holds 6 or 7, and the guard that keeps those codes inside
# the array never takes its else arm.
[[coverage.exclude]]
module = "sch_intake"
text   = ["(head < POINTER_WIDTH'(QUEUE_DEPTH)) ? store[head] : '0"]
reason = "the head pointer wraps at QUEUE_DEPTH - 1, so the out-of-range codes that select 0 never occur"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

# The slave answers OKAY (0) or SLVERR (2), never EXOKAY or DECERR.
[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the AXI4-Lite slave returns only OKAY and SLVERR, whose low bit is 0"

# No register of the map has bits above 15.
[[allow]]
what   = "unread_input"
names  = ["axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]",
          "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]",
          "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]",
          "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]",
          "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "no writable register has bits above 15, so the upper write data and its strobes are not read"

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# The abstract, the timing models and the pin order kept in views/
# must equal the ones that make views has just written from this
# layout. make update-views copies them there.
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
