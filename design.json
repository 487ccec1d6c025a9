{
  "top": "ubd",
  "files": [
    "rtl/macro/fakeregfile_128x64.sv",
    "rtl/macro/fakeram7_256x32.sv",
    "rtl/ubd_clock_mux.sv",
    "rtl/ubd_clock_gate.sv",
    "rtl/ubd_clock_gate_falling.sv",
    "rtl/ubd_sync.sv",
    "rtl/ubd_reset_sync.sv",
    "rtl/ubd_lane_capture.sv",
    "rtl/ubd_lane_read.sv",
    "rtl/ubd_delineator.sv",
    "rtl/ubd_bank_ram.sv",
    "rtl/ubd_queue.sv",
    "rtl/ubd_bank.sv",
    "rtl/ubd_map_ram.sv",
    "rtl/ubd_grant_engine.sv",
    "rtl/ubd_grant_table.sv",
    "rtl/ubd_output.sv",
    "rtl/ubd_regs.sv",
    "rtl/ubd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "fclk0", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "fclk1", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "fclk2", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "fclk3", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "scan_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_lg0_n", "active": "low", "sync": false},
    {"port": "rst_lg1_n", "active": "low", "sync": false},
    {"port": "rst_lg2_n", "active": "low", "sync": false},
    {"port": "rst_lg3_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ubd_tb",
    "files": ["tb/ubd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ps/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=widths",
      "+test=errors",
      "+test=sync",
      "+test=swap",
      "+test=reset_core",
      "+test=reset_lanes",
      "+test=registers",
      "+test=ordering",
      "+test=short_slots",
      "+test=shared"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ubd_model.py",
  "macros": ["fakeregfile_128x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/ubd.func.sdc", "constraints/ubd.shift.sdc"]},
  "goal": {"figure": "bench_sustained_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
