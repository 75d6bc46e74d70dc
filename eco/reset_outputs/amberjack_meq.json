{
  "top": "amberjack_meq",
  "files": [
    "build/eco/reset_outputs/src/rtl/meq_icg.sv",
    "build/eco/reset_outputs/src/rtl/meq_sync.sv",
    "build/eco/reset_outputs/src/rtl/meq_sram_sp.sv",
    "build/eco/reset_outputs/src/rtl/meq_sram_tp.sv",
    "build/eco/reset_outputs/src/rtl/meq_sine.sv",
    "build/eco/reset_outputs/src/rtl/meq_pll.sv",
    "build/eco/reset_outputs/src/rtl/meq_regs.sv",
    "build/eco/reset_outputs/src/rtl/meq_input.sv",
    "build/eco/reset_outputs/src/rtl/meq_sched.sv",
    "build/eco/reset_outputs/src/rtl/meq_lane.sv",
    "build/eco/reset_outputs/src/rtl/meq_sum.sv",
    "build/eco/reset_outputs/src/rtl/meq_output.sv",
    "build/eco/reset_outputs/src/rtl/amberjack_meq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    },
    {
      "port": "aclk",
      "period_ns": 1.3333,
      "target_ns": 1.3333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "amberjack_meq_tb",
    "files": [
      "build/eco/reset_outputs/src/tb/amberjack_meq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=1",
      "+test=gaps +seed=2",
      "+test=registers",
      "+test=events +start=clockless",
      "+test=valid",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=idle_reset",
      "+test=readback",
      "+test=sweep",
      "+test=stress"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/meq_model.py",
  "macros": [
    "fakeram_32x46",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_symbol",
    "claimed": 16
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
