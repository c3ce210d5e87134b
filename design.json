{
  "top": "dpc",
  "files": [
    "rtl/dpc_pkg.sv",
    "rtl/dpc_sync.sv",
    "rtl/dpc_reset_sync.sv",
    "rtl/dpc_clock_gate.sv",
    "rtl/dpc_sb_bank.sv",
    "rtl/dpc_log_ram.sv",
    "rtl/dpc_cpl_queue.sv",
    "rtl/dpc_regs.sv",
    "rtl/dpc_ring_stop.sv",
    "rtl/dpc_freelist.sv",
    "rtl/dpc_pair_counters.sv",
    "rtl/dpc_contain.sv",
    "rtl/dpc_bank_xbar.sv",
    "rtl/dpc_station.sv",
    "rtl/dpc_ur_engine.sv",
    "rtl/dpc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "dpc_tb",
    "files": [
      "tb/dpc_tb_pkg.sv",
      "tb/dpc_tb.sv"
    ],
    "inc": ["tb"],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=contain",
      "+test=ur",
      "+test=purge",
      "+test=recovery",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_min",
      "+test=deadlock",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": ["fakeregfile_128x64", "fakeram7_256x34"],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
