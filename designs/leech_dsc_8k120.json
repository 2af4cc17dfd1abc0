{
  "top": "leech_dsc",
  "files": [
    "rtl/clock_gate.v",
    "rtl/entropy_enc.v",
    "rtl/entropy_enc_packer.v",
    "rtl/entropy_enc_unit.v",
    "rtl/ich.v",
    "rtl/ich_error.v",
    "rtl/ich_least.v",
    "rtl/in_format.v",
    "rtl/leech_dsc.v",
    "rtl/line_buffer.v",
    "rtl/link_fifo.v",
    "rtl/link_out.v",
    "rtl/mode_decide.v",
    "rtl/out_mux.v",
    "rtl/pps_decode.v",
    "rtl/predict.v",
    "rtl/quant_recon.v",
    "rtl/rate_buffer.v",
    "rtl/rate_control.v",
    "rtl/reset_sync.v",
    "rtl/slice_engine.v",
    "rtl/sram_256x64.v",
    "rtl/sync_2ff.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "link_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "leech_dsc_tb",
    "files": [
      "tb/leech_dsc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=tests/cases/two_engines",
      "+test=formats +cases=tests/cases/two_engines",
      "+test=stalls +seed=1 +cases=tests/cases/two_engines",
      "+test=stalls +seed=2 +cases=tests/cases/two_engines",
      "+test=core_reset +cases=tests/cases/two_engines",
      "+test=link_reset +cases=tests/cases/two_engines",
      "+test=reset_edge +cases=tests/cases/two_engines",
      "+test=pps +cases=tests/cases/two_engines",
      "+test=width +cases=tests/cases/two_engines",
      "+test=store +cases=tests/cases/two_engines",
      "+test=ich +cases=tests/cases/two_engines",
      "+test=reset_pairs +cases=tests/cases/two_engines"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/leech_dsc_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "LEECH_DSC_ENGINES=2"
  ]
}
