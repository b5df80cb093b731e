# ------------------------------------------------------------------
# monetite_sch.limits.toml
# Specification limits for the Monetite-SCH block
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 98000

[limits]
# 3% per rail at 1.25 times the workload's power
ir_drop_pct = 2.4

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func", "mbist"]
period_ns      = 1.12
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "ctl_clk"
modes          = ["func", "mbist"]
period_ns      = 2.24
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name      = "req_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "grant_*"
modes     = ["func", "mbist"]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "map_*"
modes     = ["func", "mbist"]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "axi_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 1.1]
output_ns = [0.0, 1.1]

# ------------------------------------------------------------------
# Layers and power
# ------------------------------------------------------------------

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
# SRAM power per macro accessed every cycle (estimates)
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeram_256x128    = 5.0
macro_mw.fakeram7_256x34    = 3.0

# ------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------

[[goal]]
figure = "bench_ops_per_kcycle"
min    = 500

[[goal]]
figure = "bench_max_idle_latency_cycles"
max    = 8

# Outline frozen with the RTL: a 1.6:1 die of 211.734 x 132.300 um
# (28,012 um2) at 54% starting utilization
[[goal]]
figure = "die_area_um2"
min    = 27990
max    = 28035
