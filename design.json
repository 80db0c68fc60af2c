{
  "top": "tcd",
  "files": [
    "rtl/tcd_pkg.sv",
    "rtl/tcd.sv",
    "rtl/tcd_array.sv",
    "rtl/tcd_candidate_buffer.sv",
    "rtl/tcd_clock_gate.sv",
    "rtl/tcd_det_out.sv",
    "rtl/tcd_feature_in.sv",
    "rtl/tcd_line_buffer.sv",
    "rtl/tcd_param_table.sv",
    "rtl/tcd_pe.sv",
    "rtl/tcd_reg_bridge.sv",
    "rtl/tcd_regs.sv",
    "rtl/tcd_reset_sync.sv",
    "rtl/tcd_ring_node.sv",
    "rtl/tcd_scorer.sv",
    "rtl/tcd_sequencer.sv",
    "rtl/tcd_sorter.sv",
    "rtl/tcd_sram_256x128.sv",
    "rtl/tcd_sram_256x64.sv",
    "rtl/tcd_suppress.sv",
    "rtl/tcd_sync.sv",
    "rtl/tcd_template_buffer.sv",
    "rtl/tcd_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.66667,
      "target_ns": 0.66667
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tcd_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/tcd_model_pkg.sv",
      "tb/tcd_tb_pkg.sv",
      "tb/tcd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=random +seed=1",
      "+test=resets",
      "+test=ring",
      "+test=suppress",
      "+test=templates",
      "+test=frames",
      "+test=score",
      "+test=stall",
      "+test=config",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/tcd_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tcd_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
