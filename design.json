{
  "top": "kuopio_nr",
  "files": [
    "rtl/knr_tables_pkg.sv",
    "rtl/knr_lift_v_pkg.sv",
    "rtl/knr_class_buffer.sv",
    "rtl/knr_clock_gate.sv",
    "rtl/knr_csr.sv",
    "rtl/knr_detail_store.sv",
    "rtl/knr_grid.sv",
    "rtl/knr_lift_h.sv",
    "rtl/knr_lift_v.sv",
    "rtl/knr_lift_v_analysis.sv",
    "rtl/knr_lift_v_synthesis.sv",
    "rtl/knr_output.sv",
    "rtl/knr_rf_64x64.sv",
    "rtl/knr_shrink.sv",
    "rtl/knr_sram_256x128.sv",
    "rtl/knr_sram_256x256.sv",
    "rtl/knr_stats.sv",
    "rtl/knr_stream_delay.sv",
    "rtl/knr_stripe_ctrl.sv",
    "rtl/knr_sync.sv",
    "rtl/knr_thresh_lane.sv",
    "rtl/kuopio_nr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_csr",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_pix_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_csr_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kuopio_nr_tb",
    "files": [
      "tb/kuopio_nr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=reset_pix",
      "+test=reset_csr",
      "+test=stripes",
      "+test=offset",
      "+test=cadence",
      "+test=late_classes",
      "+test=undershoot",
      "+test=grid_4k",
      "+test=class_spill",
      "+test=class_lag"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/knr_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/kuopio_nr.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}