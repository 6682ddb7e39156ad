{
  "top": "rdoq",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_sp_64x256.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/rdoq_quant.sv",
    "rtl/rdoq_lane.sv",
    "rtl/rdoq_nbr.sv",
    "rtl/rdoq_subblock.sv",
    "rtl/rdoq_rate_table.sv",
    "rtl/rdoq_accum.sv",
    "rtl/rdoq_decision.sv",
    "rtl/rdoq_chain.sv",
    "rtl/rdoq_intake.sv",
    "rtl/rdoq_sched.sv",
    "rtl/rdoq_emit.sv",
    "rtl/rdoq_csr.sv",
    "rtl/rdoq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.84175,
      "target_ns": 0.84175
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
    "top": "rdoq_tb",
    "files": [
      "tb/models/fakeram7_64x256.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/models/ICGx1_ASAP7_75t_L.sv",
      "tb/rdoq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=sizes",
      "+test=corners",
      "+test=chain",
      "+test=decide",
      "+test=errors",
      "+test=reset",
      "+test=regreset",
      "+test=regs",
      "+test=workload",
      "+test=small",
      "+test=zeroing",
      "+test=drops"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rdoq_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rdoq.func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
