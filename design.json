{
  "top": "svr_top",
  "files": [
    "rtl/svr_pkg.sv",
    "rtl/svr_clock_buffer.sv",
    "rtl/svr_clock_gate.sv",
    "rtl/svr_clock_mux.sv",
    "rtl/svr_sync.sv",
    "rtl/svr_reset_sync.sv",
    "rtl/svr_lane_clocks.sv",
    "rtl/svr_lane_rotate.sv",
    "rtl/svr_lane_sums.sv",
    "rtl/svr_lane.sv",
    "rtl/svr_clocks.sv",
    "rtl/svr_revision.sv",
    "rtl/svr_regbank.sv",
    "rtl/svr_tracker.sv",
    "rtl/svr_framer.sv",
    "rtl/svr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_sample", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_fabric", "period_ns": 2.5, "target_ns": 2.5},
    {"port": "clk_scan", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_sample_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ahb_hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "svr_top_tb",
    "files": ["tb/svr_tb_pkg.sv", "tb/svr_ahb_master.sv", "tb/svr_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=loop",
      "+test=valid",
      "+test=resets",
      "+test=divreset",
      "+test=realign",
      "+test=cmdreset",
      "+test=ahb",
      "+test=shortreset",
      "+test=testmode +scan_ns=10",
      "+test=random +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/svrmodel/__init__.py",
  "macros": ["fakeregfile_64x64", "svr_lane"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/svr_top.func.sdc"]},
  "goal": {"figure": "block_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
