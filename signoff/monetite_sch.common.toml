# ------------------------------------------------------------------
# monetite_sch.common.toml
# Sign-off settings of every Monetite-SCH layout
# ------------------------------------------------------------------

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
# further in both directions, so each rail has three rows. A 16 um bump pad
# feeds an M9 strap of its net where it covers the strap's whole width over
# at least 1.776 um of its length, pads centred off the die included, at up to
# four points on each strap. The lists are written by scripts/bump_sources.py
# from the M9 straps of the final layout's DEF with these figures
# (--offset-x 12.5 --offset-y 6.5 --pitch 50 --pad 16 --least-overlap 1.776).
[power]
# The peak is the rebuild of test=workload, from the edge that takes its
# first request beat to the edge that completes its last operation (make
# power-window on the bench's own case). The whole run would average in the
# reset, the load of the frame and the waits.
from_ns = 29226.96
to_ns   = 32702.32
sources.VDD = [
    ["M9",    6.944,    1.39], ["M9",    6.944,    4.50], ["M9",    6.944,    8.50], ["M9",    6.944,   12.50],
    ["M9",   12.500,    1.39], ["M9",   12.500,    4.50], ["M9",   12.500,    8.50], ["M9",   12.500,   12.50],
    ["M9",   18.056,    1.39], ["M9",   18.056,    4.50], ["M9",   18.056,    8.50], ["M9",   18.056,   12.50],
    ["M9",   56.948,    1.39], ["M9",   56.948,    4.50], ["M9",   56.948,    8.50], ["M9",   56.948,   12.50],
    ["M9",   62.504,    1.39], ["M9",   62.504,    4.50], ["M9",   62.504,    8.50], ["M9",   62.504,   12.50],
    ["M9",   68.060,    1.39], ["M9",   68.060,    4.50], ["M9",   68.060,    8.50], ["M9",   68.060,   12.50],
    ["M9",  106.952,    1.39], ["M9",  106.952,    4.50], ["M9",  106.952,    8.50], ["M9",  106.952,   12.50],
    ["M9",  112.508,    1.39], ["M9",  112.508,    4.50], ["M9",  112.508,    8.50], ["M9",  112.508,   12.50],
    ["M9",  118.064,    1.39], ["M9",  118.064,    4.50], ["M9",  118.064,    8.50], ["M9",  118.064,   12.50],
    ["M9",  156.956,    1.39], ["M9",  156.956,    4.50], ["M9",  156.956,    8.50], ["M9",  156.956,   12.50],
    ["M9",  162.512,    1.39], ["M9",  162.512,    4.50], ["M9",  162.512,    8.50], ["M9",  162.512,   12.50],
    ["M9",  168.068,    1.39], ["M9",  168.068,    4.50], ["M9",  168.068,    8.50], ["M9",  168.068,   12.50],
    ["M9",  206.960,    1.39], ["M9",  206.960,    4.50], ["M9",  206.960,    8.50], ["M9",  206.960,   12.50],
    ["M9",    6.944,   50.50], ["M9",    6.944,   54.50], ["M9",    6.944,   58.50], ["M9",    6.944,   62.50],
    ["M9",   12.500,   50.50], ["M9",   12.500,   54.50], ["M9",   12.500,   58.50], ["M9",   12.500,   62.50],
    ["M9",   18.056,   50.50], ["M9",   18.056,   54.50], ["M9",   18.056,   58.50], ["M9",   18.056,   62.50],
    ["M9",   56.948,   50.50], ["M9",   56.948,   54.50], ["M9",   56.948,   58.50], ["M9",   56.948,   62.50],
    ["M9",   62.504,   50.50], ["M9",   62.504,   54.50], ["M9",   62.504,   58.50], ["M9",   62.504,   62.50],
    ["M9",   68.060,   50.50], ["M9",   68.060,   54.50], ["M9",   68.060,   58.50], ["M9",   68.060,   62.50],
    ["M9",  106.952,   50.50], ["M9",  106.952,   54.50], ["M9",  106.952,   58.50], ["M9",  106.952,   62.50],
    ["M9",  112.508,   50.50], ["M9",  112.508,   54.50], ["M9",  112.508,   58.50], ["M9",  112.508,   62.50],
    ["M9",  118.064,   50.50], ["M9",  118.064,   54.50], ["M9",  118.064,   58.50], ["M9",  118.064,   62.50],
    ["M9",  156.956,   50.50], ["M9",  156.956,   54.50], ["M9",  156.956,   58.50], ["M9",  156.956,   62.50],
    ["M9",  162.512,   50.50], ["M9",  162.512,   54.50], ["M9",  162.512,   58.50], ["M9",  162.512,   62.50],
    ["M9",  168.068,   50.50], ["M9",  168.068,   54.50], ["M9",  168.068,   58.50], ["M9",  168.068,   62.50],
    ["M9",  206.960,   50.50], ["M9",  206.960,   54.50], ["M9",  206.960,   58.50], ["M9",  206.960,   62.50],
    ["M9",    6.944,  100.50], ["M9",    6.944,  104.50], ["M9",    6.944,  108.50], ["M9",    6.944,  112.50],
    ["M9",   12.500,  100.50], ["M9",   12.500,  104.50], ["M9",   12.500,  108.50], ["M9",   12.500,  112.50],
    ["M9",   18.056,  100.50], ["M9",   18.056,  104.50], ["M9",   18.056,  108.50], ["M9",   18.056,  112.50],
    ["M9",   56.948,  100.50], ["M9",   56.948,  104.50], ["M9",   56.948,  108.50], ["M9",   56.948,  112.50],
    ["M9",   62.504,  100.50], ["M9",   62.504,  104.50], ["M9",   62.504,  108.50], ["M9",   62.504,  112.50],
    ["M9",   68.060,  100.50], ["M9",   68.060,  104.50], ["M9",   68.060,  108.50], ["M9",   68.060,  112.50],
    ["M9",  106.952,  100.50], ["M9",  106.952,  104.50], ["M9",  106.952,  108.50], ["M9",  106.952,  112.50],
    ["M9",  112.508,  100.50], ["M9",  112.508,  104.50], ["M9",  112.508,  108.50], ["M9",  112.508,  112.50],
    ["M9",  118.064,  100.50], ["M9",  118.064,  104.50], ["M9",  118.064,  108.50], ["M9",  118.064,  112.50],
    ["M9",  156.956,  100.50], ["M9",  156.956,  104.50], ["M9",  156.956,  108.50], ["M9",  156.956,  112.50],
    ["M9",  162.512,  100.50], ["M9",  162.512,  104.50], ["M9",  162.512,  108.50], ["M9",  162.512,  112.50],
    ["M9",  168.068,  100.50], ["M9",  168.068,  104.50], ["M9",  168.068,  108.50], ["M9",  168.068,  112.50],
    ["M9",  206.960,  100.50], ["M9",  206.960,  104.50], ["M9",  206.960,  108.50], ["M9",  206.960,  112.50],
]
sources.VSS = [
    ["M9",   31.946,   25.50], ["M9",   31.946,   29.50], ["M9",   31.946,   33.50], ["M9",   31.946,   37.50],
    ["M9",   37.502,   25.50], ["M9",   37.502,   29.50], ["M9",   37.502,   33.50], ["M9",   37.502,   37.50],
    ["M9",   43.058,   25.50], ["M9",   43.058,   29.50], ["M9",   43.058,   33.50], ["M9",   43.058,   37.50],
    ["M9",   81.950,   25.50], ["M9",   81.950,   29.50], ["M9",   81.950,   33.50], ["M9",   81.950,   37.50],
    ["M9",   87.506,   25.50], ["M9",   87.506,   29.50], ["M9",   87.506,   33.50], ["M9",   87.506,   37.50],
    ["M9",   93.062,   25.50], ["M9",   93.062,   29.50], ["M9",   93.062,   33.50], ["M9",   93.062,   37.50],
    ["M9",  131.954,   25.50], ["M9",  131.954,   29.50], ["M9",  131.954,   33.50], ["M9",  131.954,   37.50],
    ["M9",  137.510,   25.50], ["M9",  137.510,   29.50], ["M9",  137.510,   33.50], ["M9",  137.510,   37.50],
    ["M9",  143.066,   25.50], ["M9",  143.066,   29.50], ["M9",  143.066,   33.50], ["M9",  143.066,   37.50],
    ["M9",  181.958,   25.50], ["M9",  181.958,   29.50], ["M9",  181.958,   33.50], ["M9",  181.958,   37.50],
    ["M9",  187.514,   25.50], ["M9",  187.514,   29.50], ["M9",  187.514,   33.50], ["M9",  187.514,   37.50],
    ["M9",  193.070,   25.50], ["M9",  193.070,   29.50], ["M9",  193.070,   33.50], ["M9",  193.070,   37.50],
    ["M9",   31.946,   75.50], ["M9",   31.946,   79.50], ["M9",   31.946,   83.50], ["M9",   31.946,   87.50],
    ["M9",   37.502,   75.50], ["M9",   37.502,   79.50], ["M9",   37.502,   83.50], ["M9",   37.502,   87.50],
    ["M9",   43.058,   75.50], ["M9",   43.058,   79.50], ["M9",   43.058,   83.50], ["M9",   43.058,   87.50],
    ["M9",   81.950,   75.50], ["M9",   81.950,   79.50], ["M9",   81.950,   83.50], ["M9",   81.950,   87.50],
    ["M9",   87.506,   75.50], ["M9",   87.506,   79.50], ["M9",   87.506,   83.50], ["M9",   87.506,   87.50],
    ["M9",   93.062,   75.50], ["M9",   93.062,   79.50], ["M9",   93.062,   83.50], ["M9",   93.062,   87.50],
    ["M9",  131.954,   75.50], ["M9",  131.954,   79.50], ["M9",  131.954,   83.50], ["M9",  131.954,   87.50],
    ["M9",  137.510,   75.50], ["M9",  137.510,   79.50], ["M9",  137.510,   83.50], ["M9",  137.510,   87.50],
    ["M9",  143.066,   75.50], ["M9",  143.066,   79.50], ["M9",  143.066,   83.50], ["M9",  143.066,   87.50],
    ["M9",  181.958,   75.50], ["M9",  181.958,   79.50], ["M9",  181.958,   83.50], ["M9",  181.958,   87.50],
    ["M9",  187.514,   75.50], ["M9",  187.514,   79.50], ["M9",  187.514,   83.50], ["M9",  187.514,   87.50],
    ["M9",  193.070,   75.50], ["M9",  193.070,   79.50], ["M9",  193.070,   83.50], ["M9",  193.070,   87.50],
    ["M9",   31.946,  125.50], ["M9",   31.946,  129.50], ["M9",   31.946,  130.91], ["M9",   37.502,  125.50],
    ["M9",   37.502,  129.50], ["M9",   37.502,  130.91], ["M9",   43.058,  125.50], ["M9",   43.058,  129.50],
    ["M9",   43.058,  130.91], ["M9",   81.950,  125.50], ["M9",   81.950,  129.50], ["M9",   81.950,  130.91],
    ["M9",   87.506,  125.50], ["M9",   87.506,  129.50], ["M9",   87.506,  130.91], ["M9",   93.062,  125.50],
    ["M9",   93.062,  129.50], ["M9",   93.062,  130.91], ["M9",  131.954,  125.50], ["M9",  131.954,  129.50],
    ["M9",  131.954,  130.91], ["M9",  137.510,  125.50], ["M9",  137.510,  129.50], ["M9",  137.510,  130.91],
    ["M9",  143.066,  125.50], ["M9",  143.066,  129.50], ["M9",  143.066,  130.91], ["M9",  181.958,  125.50],
    ["M9",  181.958,  129.50], ["M9",  181.958,  130.91], ["M9",  187.514,  125.50], ["M9",  187.514,  129.50],
    ["M9",  187.514,  130.91], ["M9",  193.070,  125.50], ["M9",  193.070,  129.50], ["M9",  193.070,  130.91],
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

# The BIST pins are levels from outside, each taken by a two-flop
# synchronizer. In shift the scan enable cuts them off at the first stage.
[[crossing]]
scheme = "synchroniser"
from   = ["mbist_mode", "mbist_start"]
modes  = ["func", "mbist"]
reason = "outside BIST pins, synchronized in u_mbist.u_sync_mode and u_mbist.u_sync_start"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"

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
