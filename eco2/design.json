{
  "top": "rqe_top",
  "files": [
    "build/eco2/src/rtl/rqe_gate_regions_pkg.sv",
    "build/eco2/src/rtl/rqe_sync.sv",
    "build/eco2/src/rtl/rqe_clock_gate.sv",
    "build/eco2/src/rtl/rqe_sram_256x128.sv",
    "build/eco2/src/rtl/rqe_sram_256x32.sv",
    "build/eco2/src/rtl/rqe_sram_64x28.sv",
    "build/eco2/src/rtl/rqe_rf_64x64.sv",
    "build/eco2/src/rtl/rqe_sym_load.sv",
    "build/eco2/src/rtl/rqe_req_queue.sv",
    "build/eco2/src/rtl/rqe_tuple.sv",
    "build/eco2/src/rtl/rqe_slot.sv",
    "build/eco2/src/rtl/rqe_sched.sv",
    "build/eco2/src/rtl/rqe_bank.sv",
    "build/eco2/src/rtl/rqe_rob.sv",
    "build/eco2/src/rtl/rqe_regs.sv",
    "build/eco2/src/rtl/rqe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6451,
      "target_ns": 0.6451
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rqe_tb",
    "files": [
      "build/eco2/src/tb/rqe_ref_pkg.sv",
      "build/eco2/src/tb/rqe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=config",
      "+test=buffers",
      "+test=commit",
      "+test=stall",
      "+test=vtab",
      "+test=regs",
      "+test=order",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=random"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rqe_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_64x28",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lp/settings.tcl",
    "sdc": [
      "constraints/grade/rqe_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_repair_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "RFC 6330, RaptorQ Forward Error Correction Scheme for Object Delivery"
    ]
  }
}
