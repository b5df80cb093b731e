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

# Bumps on M9: VDD on a 50 um grid from (12.5, 12.5), VSS half a pitch
# further in both directions. Each 16 um bump pad feeds the three M9
# straps of its net that run under it, at four points on each.
[power]
sources.VDD = [
    ["M9",   6.944,    6.5], ["M9",   6.944,   10.5], ["M9",   6.944,   14.5], ["M9",   6.944,   18.5],
    ["M9",  12.500,    6.5], ["M9",  12.500,   10.5], ["M9",  12.500,   14.5], ["M9",  12.500,   18.5],
    ["M9",  18.056,    6.5], ["M9",  18.056,   10.5], ["M9",  18.056,   14.5], ["M9",  18.056,   18.5],
    ["M9",   6.944,   56.5], ["M9",   6.944,   60.5], ["M9",   6.944,   64.5], ["M9",   6.944,   68.5],
    ["M9",  12.500,   56.5], ["M9",  12.500,   60.5], ["M9",  12.500,   64.5], ["M9",  12.500,   68.5],
    ["M9",  18.056,   56.5], ["M9",  18.056,   60.5], ["M9",  18.056,   64.5], ["M9",  18.056,   68.5],
    ["M9",   6.944,  106.5], ["M9",   6.944,  110.5], ["M9",   6.944,  114.5], ["M9",   6.944,  118.5],
    ["M9",  12.500,  106.5], ["M9",  12.500,  110.5], ["M9",  12.500,  114.5], ["M9",  12.500,  118.5],
    ["M9",  18.056,  106.5], ["M9",  18.056,  110.5], ["M9",  18.056,  114.5], ["M9",  18.056,  118.5],
    ["M9",  56.944,    6.5], ["M9",  56.944,   10.5], ["M9",  56.944,   14.5], ["M9",  56.944,   18.5],
    ["M9",  62.500,    6.5], ["M9",  62.500,   10.5], ["M9",  62.500,   14.5], ["M9",  62.500,   18.5],
    ["M9",  68.056,    6.5], ["M9",  68.056,   10.5], ["M9",  68.056,   14.5], ["M9",  68.056,   18.5],
    ["M9",  56.944,   56.5], ["M9",  56.944,   60.5], ["M9",  56.944,   64.5], ["M9",  56.944,   68.5],
    ["M9",  62.500,   56.5], ["M9",  62.500,   60.5], ["M9",  62.500,   64.5], ["M9",  62.500,   68.5],
    ["M9",  68.056,   56.5], ["M9",  68.056,   60.5], ["M9",  68.056,   64.5], ["M9",  68.056,   68.5],
    ["M9",  56.944,  106.5], ["M9",  56.944,  110.5], ["M9",  56.944,  114.5], ["M9",  56.944,  118.5],
    ["M9",  62.500,  106.5], ["M9",  62.500,  110.5], ["M9",  62.500,  114.5], ["M9",  62.500,  118.5],
    ["M9",  68.056,  106.5], ["M9",  68.056,  110.5], ["M9",  68.056,  114.5], ["M9",  68.056,  118.5],
    ["M9", 106.944,    6.5], ["M9", 106.944,   10.5], ["M9", 106.944,   14.5], ["M9", 106.944,   18.5],
    ["M9", 112.500,    6.5], ["M9", 112.500,   10.5], ["M9", 112.500,   14.5], ["M9", 112.500,   18.5],
    ["M9", 118.056,    6.5], ["M9", 118.056,   10.5], ["M9", 118.056,   14.5], ["M9", 118.056,   18.5],
    ["M9", 106.944,   56.5], ["M9", 106.944,   60.5], ["M9", 106.944,   64.5], ["M9", 106.944,   68.5],
    ["M9", 112.500,   56.5], ["M9", 112.500,   60.5], ["M9", 112.500,   64.5], ["M9", 112.500,   68.5],
    ["M9", 118.056,   56.5], ["M9", 118.056,   60.5], ["M9", 118.056,   64.5], ["M9", 118.056,   68.5],
    ["M9", 106.944,  106.5], ["M9", 106.944,  110.5], ["M9", 106.944,  114.5], ["M9", 106.944,  118.5],
    ["M9", 112.500,  106.5], ["M9", 112.500,  110.5], ["M9", 112.500,  114.5], ["M9", 112.500,  118.5],
    ["M9", 118.056,  106.5], ["M9", 118.056,  110.5], ["M9", 118.056,  114.5], ["M9", 118.056,  118.5],
    ["M9", 156.944,    6.5], ["M9", 156.944,   10.5], ["M9", 156.944,   14.5], ["M9", 156.944,   18.5],
    ["M9", 162.500,    6.5], ["M9", 162.500,   10.5], ["M9", 162.500,   14.5], ["M9", 162.500,   18.5],
    ["M9", 168.056,    6.5], ["M9", 168.056,   10.5], ["M9", 168.056,   14.5], ["M9", 168.056,   18.5],
    ["M9", 156.944,   56.5], ["M9", 156.944,   60.5], ["M9", 156.944,   64.5], ["M9", 156.944,   68.5],
    ["M9", 162.500,   56.5], ["M9", 162.500,   60.5], ["M9", 162.500,   64.5], ["M9", 162.500,   68.5],
    ["M9", 168.056,   56.5], ["M9", 168.056,   60.5], ["M9", 168.056,   64.5], ["M9", 168.056,   68.5],
    ["M9", 156.944,  106.5], ["M9", 156.944,  110.5], ["M9", 156.944,  114.5], ["M9", 156.944,  118.5],
    ["M9", 162.500,  106.5], ["M9", 162.500,  110.5], ["M9", 162.500,  114.5], ["M9", 162.500,  118.5],
    ["M9", 168.056,  106.5], ["M9", 168.056,  110.5], ["M9", 168.056,  114.5], ["M9", 168.056,  118.5],
]

sources.VSS = [
    ["M9",  31.944,   31.5], ["M9",  31.944,   35.5], ["M9",  31.944,   39.5], ["M9",  31.944,   43.5],
    ["M9",  37.500,   31.5], ["M9",  37.500,   35.5], ["M9",  37.500,   39.5], ["M9",  37.500,   43.5],
    ["M9",  43.056,   31.5], ["M9",  43.056,   35.5], ["M9",  43.056,   39.5], ["M9",  43.056,   43.5],
    ["M9",  31.944,   81.5], ["M9",  31.944,   85.5], ["M9",  31.944,   89.5], ["M9",  31.944,   93.5],
    ["M9",  37.500,   81.5], ["M9",  37.500,   85.5], ["M9",  37.500,   89.5], ["M9",  37.500,   93.5],
    ["M9",  43.056,   81.5], ["M9",  43.056,   85.5], ["M9",  43.056,   89.5], ["M9",  43.056,   93.5],
    ["M9",  81.944,   31.5], ["M9",  81.944,   35.5], ["M9",  81.944,   39.5], ["M9",  81.944,   43.5],
    ["M9",  87.500,   31.5], ["M9",  87.500,   35.5], ["M9",  87.500,   39.5], ["M9",  87.500,   43.5],
    ["M9",  93.056,   31.5], ["M9",  93.056,   35.5], ["M9",  93.056,   39.5], ["M9",  93.056,   43.5],
    ["M9",  81.944,   81.5], ["M9",  81.944,   85.5], ["M9",  81.944,   89.5], ["M9",  81.944,   93.5],
    ["M9",  87.500,   81.5], ["M9",  87.500,   85.5], ["M9",  87.500,   89.5], ["M9",  87.500,   93.5],
    ["M9",  93.056,   81.5], ["M9",  93.056,   85.5], ["M9",  93.056,   89.5], ["M9",  93.056,   93.5],
    ["M9", 131.944,   31.5], ["M9", 131.944,   35.5], ["M9", 131.944,   39.5], ["M9", 131.944,   43.5],
    ["M9", 137.500,   31.5], ["M9", 137.500,   35.5], ["M9", 137.500,   39.5], ["M9", 137.500,   43.5],
    ["M9", 143.056,   31.5], ["M9", 143.056,   35.5], ["M9", 143.056,   39.5], ["M9", 143.056,   43.5],
    ["M9", 131.944,   81.5], ["M9", 131.944,   85.5], ["M9", 131.944,   89.5], ["M9", 131.944,   93.5],
    ["M9", 137.500,   81.5], ["M9", 137.500,   85.5], ["M9", 137.500,   89.5], ["M9", 137.500,   93.5],
    ["M9", 143.056,   81.5], ["M9", 143.056,   85.5], ["M9", 143.056,   89.5], ["M9", 143.056,   93.5],
    ["M9", 181.944,   31.5], ["M9", 181.944,   35.5], ["M9", 181.944,   39.5], ["M9", 181.944,   43.5],
    ["M9", 187.500,   31.5], ["M9", 187.500,   35.5], ["M9", 187.500,   39.5], ["M9", 187.500,   43.5],
    ["M9", 193.056,   31.5], ["M9", 193.056,   35.5], ["M9", 193.056,   39.5], ["M9", 193.056,   43.5],
    ["M9", 181.944,   81.5], ["M9", 181.944,   85.5], ["M9", 181.944,   89.5], ["M9", 181.944,   93.5],
    ["M9", 187.500,   81.5], ["M9", 187.500,   85.5], ["M9", 187.500,   89.5], ["M9", 187.500,   93.5],
    ["M9", 193.056,   81.5], ["M9", 193.056,   85.5], ["M9", 193.056,   89.5], ["M9", 193.056,   93.5],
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
