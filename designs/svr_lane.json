{
  "top": "svr_lane",
  "files": [
    "rtl/svr_pkg.sv",
    "rtl/svr_clock_gate.sv",
    "rtl/svr_clock_mux.sv",
    "rtl/svr_lane_clocks.sv",
    "rtl/svr_lane_rotate.sv",
    "rtl/svr_lane_sums.sv",
    "rtl/svr_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_sample", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "svr_lane_tb",
    "files": ["tb/svr_lane_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=traffic",
      "+test=divider",
      "+test=mixed +verilator+rand+reset+2 +verilator+seed+11",
      "+test=testmode +scan_ns=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/svrmodel/__init__.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/svr_lane.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
