{
  "top": "grazer",
  "files": [
    "rtl/grz_pkg.sv",
    "rtl/grz_sync.sv",
    "rtl/grz_reset_sync.sv",
    "rtl/grz_clock_gate.sv",
    "rtl/grz_sram_256x128.sv",
    "rtl/grz_sram_256x32.sv",
    "rtl/grz_ingress.sv",
    "rtl/grz_lock_table.sv",
    "rtl/grz_park.sv",
    "rtl/grz_dispatch.sv",
    "rtl/grz_lane.sv",
    "rtl/grz_xbar_rd.sv",
    "rtl/grz_xbar_wr.sv",
    "rtl/grz_bank.sv",
    "rtl/grz_egress.sv",
    "rtl/grz_regs.sv",
    "rtl/grazer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "grazer_tb",
    "files": [
      "tb/grazer_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=wakeup",
      "+test=order",
      "+test=backpressure",
      "+test=park_full",
      "+test=set_full",
      "+test=regs",
      "+test=resets",
      "+test=ops",
      "+test=ctx"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/grazer_ref.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/grazer.sdc"
    ]
  },
  "goal": {
    "figure": "bench_events_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
