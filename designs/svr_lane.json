{
  "top": "svr_lane",
  "files": [
    "rtl/svr_pkg.sv",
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
    "top": "svr_top_tb",
    "instance": "dut.u_lane0",
    "files": [
      "rtl/svr_clock_buffer.sv",
      "rtl/svr_clock_gate.sv",
      "rtl/svr_sync.sv",
      "rtl/svr_reset_sync.sv",
      "tb/models/fakeregfile_64x64.sv",
      "rtl/svr_sram_64x64.sv",
      "rtl/svr_clocks.sv",
      "rtl/svr_regbank.sv",
      "rtl/svr_tracker.sv",
      "rtl/svr_framer.sv",
      "rtl/svr_top.sv",
      "tb/svr_tb_pkg.sv",
      "tb/svr_ahb_master.sv",
      "tb/svr_top_tb.sv"
    ],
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
      "+test=random +verilator+rand+reset+2 +verilator+seed+7"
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
