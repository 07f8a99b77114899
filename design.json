{
  "top": "exshaw_nlf",
  "files": [
    "rtl/nlf_basis.sv",
    "rtl/nlf_clock_gate.sv",
    "rtl/nlf_compress.sv",
    "rtl/nlf_edge_out.sv",
    "rtl/nlf_lane.sv",
    "rtl/nlf_load_port.sv",
    "rtl/nlf_packer.sv",
    "rtl/nlf_partial_products.sv",
    "rtl/nlf_reg_port.sv",
    "rtl/nlf_regs.sv",
    "rtl/nlf_reset_sync.sv",
    "rtl/nlf_round.sv",
    "rtl/nlf_square_rows.sv",
    "rtl/nlf_sram.sv",
    "rtl/nlf_survivor_fifo.sv",
    "rtl/nlf_sync.sv",
    "rtl/nlf_walker.sv",
    "rtl/exshaw_nlf.sv"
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
      "tb/exshaw_nlf_tb.sv"
    ],
    "inc": [],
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
      "+test=reset_reg_held",
      "+test=reset_load",
      "+test=registers",
      "+test=edges",
      "+test=edges +ready=random +seed=2",
      "+test=refused",
      "+test=scan_bypass"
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
