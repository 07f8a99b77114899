{
  "top": "exshaw_nlf",
  "files": [
    "build/exshaw_nlf_eco1/src/rtl/nlf_basis.sv",
    "build/exshaw_nlf_eco1/src/rtl/nlf_clock_gate.sv",
    "build/exshaw_nlf_eco1/src/rtl/nlf_compress.sv",
    "build/exshaw_nlf_eco1/src/rtl/nlf_edge_out.sv",
    "build/exshaw_nlf_eco1/src/rtl/nlf_lane.sv",
    "build/exshaw_nlf_eco1/src/rtl/nlf_load_port.sv",
    "build/exshaw_nlf_eco1/src/rtl/nlf_packer.sv",
    "build/exshaw_nlf_eco1/src/rtl/nlf_partial_products.sv",
    "build/exshaw_nlf_eco1/src/rtl/nlf_reg_port.sv",
    "build/exshaw_nlf_eco1/src/rtl/nlf_regs.sv",
    "build/exshaw_nlf_eco1/src/rtl/nlf_reset_sync.sv",
    "build/exshaw_nlf_eco1/src/rtl/nlf_round.sv",
    "build/exshaw_nlf_eco1/src/rtl/nlf_square_rows.sv",
    "build/exshaw_nlf_eco1/src/rtl/nlf_sram.sv",
    "build/exshaw_nlf_eco1/src/rtl/nlf_survivor_fifo.sv",
    "build/exshaw_nlf_eco1/src/rtl/nlf_sync.sv",
    "build/exshaw_nlf_eco1/src/rtl/nlf_walker.sv",
    "build/exshaw_nlf_eco1/src/rtl/exshaw_nlf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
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
    "top": "exshaw_nlf_tb",
    "files": [
      "build/exshaw_nlf_eco1/src/tb/exshaw_nlf_tb.sv"
    ],
    "inc": [
      "build/exshaw_nlf_eco1/src"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=longstall",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=registers",
      "+test=edges",
      "+test=edges +ready=random +seed=2",
      "+test=refused",
      "+test=held +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/nlf_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/exshaw_nlf.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
