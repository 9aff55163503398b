{
  "top": "grazer",
  "files": [
    "build/eco2/src/rtl/grz_pkg.sv",
    "build/eco2/src/rtl/grz_sync.sv",
    "build/eco2/src/rtl/grz_reset_sync.sv",
    "build/eco2/src/rtl/grz_clock_gate.sv",
    "build/eco2/src/rtl/grz_sram_256x128.sv",
    "build/eco2/src/rtl/grz_sram_256x32.sv",
    "build/eco2/src/rtl/grz_ingress.sv",
    "build/eco2/src/rtl/grz_lock_table.sv",
    "build/eco2/src/rtl/grz_park.sv",
    "build/eco2/src/rtl/grz_dispatch.sv",
    "build/eco2/src/rtl/grz_lane.sv",
    "build/eco2/src/rtl/grz_xbar_rd.sv",
    "build/eco2/src/rtl/grz_xbar_wr.sv",
    "build/eco2/src/rtl/grz_bank.sv",
    "build/eco2/src/rtl/grz_egress.sv",
    "build/eco2/src/rtl/grz_regs.sv",
    "build/eco2/src/rtl/grazer.sv"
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
      "build/eco2/src/tb/grazer_tb.sv"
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
      "+test=ctx",
      "+test=peak"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco2/src/model/grazer_ref.py",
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
