{
  "top": "monetite_sch",
  "files": [
    "rtl/cell_clock_mux.sv",
    "rtl/cell_clock_gate.sv",
    "rtl/cell_macro_clock_gate.sv",
    "rtl/sync_reset.sv",
    "rtl/sync_bit.sv",
    "rtl/mem_demand.sv",
    "rtl/mem_occupancy.sv",
    "rtl/mem_map.sv",
    "rtl/sch_timebase.sv",
    "rtl/sch_csr.sv",
    "rtl/sch_mbist.sv",
    "rtl/sch_intake.sv",
    "rtl/sch_demand.sv",
    "rtl/sch_occupancy.sv",
    "rtl/sch_select.sv",
    "rtl/sch_rearrange.sv",
    "rtl/sch_mapstore.sv",
    "rtl/sch_broadcast.sv",
    "rtl/monetite_sch.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.12, "target_ns": 1.12},
    {"port": "ctl_clk", "period_ns": 2.24, "target_ns": 2.24},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ctl_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "monetite_sch_tb",
    "files": ["tb/monetite_sch_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=rearrange",
      "+test=release",
      "+test=reset_core",
      "+test=reset_ctl",
      "+test=registers",
      "+test=bist",
      "+test=bist_fault +sram_fault=fakeram7_256x34 +sram_fault_bit=5 +sram_cell_fault=fakeregfile_128x64,fakeram_256x128 +sram_cell_word=126 +sram_cell_bit=9",
      "+test=order"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/monetite_model.py",
  "macros": ["fakeram7_256x34", "fakeregfile_128x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_ops_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
