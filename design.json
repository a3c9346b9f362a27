{
  "top": "rqe_top",
  "files": [
    "rtl/rqe_sync.sv",
    "rtl/rqe_clock_gate.sv",
    "rtl/rqe_sram_256x128.sv",
    "rtl/rqe_sram_256x32.sv",
    "rtl/rqe_sram_64x28.sv",
    "rtl/rqe_rf_64x64.sv",
    "rtl/rqe_sym_load.sv",
    "rtl/rqe_req_queue.sv",
    "rtl/rqe_tuple.sv",
    "rtl/rqe_slot.sv",
    "rtl/rqe_sched.sv",
    "rtl/rqe_bank.sv",
    "rtl/rqe_rob.sv",
    "rtl/rqe_regs.sv",
    "rtl/rqe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.6896, "target_ns": 0.6896},
    {"port": "reg_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rqe_tb",
    "files": ["build/base/src/tb/rqe_ref_pkg.sv", "build/base/src/tb/rqe_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=config",
      "+test=buffers",
      "+test=commit",
      "+test=stall",
      "+test=vtab",
      "+test=regs",
      "+test=reset_main",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=random"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rqe_model.py",
  "macros": ["fakeram_256x128", "fakeram7_256x32", "fakeram7_64x28", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": ["constraints/rqe_top_func.sdc"]
  },
  "goal": {"figure": "bench_repair_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": ["RFC 6330, RaptorQ Forward Error Correction Scheme for Object Delivery"]}
}
