{
  "top": "kolda_ipr",
  "files": [
    "rtl/ipr_pkg.sv",
    "rtl/ipr_clock_gate.sv",
    "rtl/ipr_fifo.sv",
    "rtl/ipr_in_port.sv",
    "rtl/ipr_out_if.sv",
    "rtl/ipr_desc_if.sv",
    "rtl/ipr_res_if.sv",
    "rtl/ipr_ctrl.sv",
    "rtl/ipr_recon.sv",
    "rtl/ipr_sram_line.sv",
    "rtl/ipr_sram_cfl.sv",
    "rtl/ipr_nbr_store.sv",
    "rtl/ipr_edge_select.sv",
    "rtl/ipr_edge_filter.sv",
    "rtl/ipr_edge_upsample.sv",
    "rtl/ipr_edge_dc.sv",
    "rtl/ipr_edge_mode.sv",
    "rtl/ipr_edge.sv",
    "rtl/ipr_smooth_weight.sv",
    "rtl/ipr_lane.sv",
    "rtl/ipr_lanes.sv",
    "rtl/ipr_cfl_capture.sv",
    "rtl/ipr_cfl_predict.sv",
    "rtl/ipr_cfl.sv",
    "rtl/kolda_ipr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kolda_ipr_tb",
    "files": [
      "tb/kolda_ipr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stress",
      "+test=latency",
      "+test=modes8 +then=far_above",
      "+test=modes10",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=ext +then=line_spare",
      "+test=corner +then=stale",
      "+test=narrow"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ipr_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/kolda_ipr_func.sdc"
    ]
  },
  "goal": {
    "figure": "samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
