{
  "top": "amberjack_meq_t12",
  "files": [
    "rtl/meq_icg.sv",
    "rtl/meq_sync.sv",
    "rtl/meq_sram_sp.sv",
    "rtl/meq_sram_tp.sv",
    "rtl/meq_sine.sv",
    "rtl/meq_pll.sv",
    "rtl/meq_regs.sv",
    "rtl/meq_input.sv",
    "rtl/meq_sched.sv",
    "rtl/meq_lane.sv",
    "rtl/meq_sum.sv",
    "rtl/meq_output.sv",
    "rtl/amberjack_meq.sv",
    "rtl/derivatives/amberjack_meq_t12.sv"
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
      "tb/amberjack_meq_tb.sv"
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
    "timescale": "1ns/1ps",
    "defines": {
      "MEQ_DUT": "amberjack_meq_t12"
    }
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
