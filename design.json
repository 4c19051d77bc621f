{
  "top": "ranging_estimator",
  "files": [
    "rtl/clock_gate.v",
    "rtl/synchronizer_noreset.v",
    "rtl/reset_synchronizer.v",
    "rtl/sram_wrapper.v",
    "rtl/quarter_wave_table.v",
    "rtl/kernel_table.v",
    "rtl/booth_encoder.v",
    "rtl/booth_rows.v",
    "rtl/carry_save_tree.v",
    "rtl/phasor_digits.v",
    "rtl/phasor_dot_product.v",
    "rtl/coefficient_dot_product.v",
    "rtl/correlator_lane.v",
    "rtl/tone_reader.v",
    "rtl/residual_updater.v",
    "rtl/leakage_canceller.v",
    "rtl/path_search.v",
    "rtl/detector.v",
    "rtl/ingest.v",
    "rtl/sequencer.v",
    "rtl/register_file.v",
    "rtl/ranging_estimator.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.892857,
      "target_ns": 0.892857
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ranging_estimator_tb",
    "files": [
      "tb/sram_access.sv",
      "tb/ahb_master.sv",
      "tb/beat_source.sv",
      "tb/result_sink.sv",
      "tb/ranging_estimator_tb.sv",
      "tb/reset_handshake_tb.sv"
    ],
    "inc": [],
    "defines": [
      "SRAM_ACCESS_CHECKS",
      "PATHS_REGISTER"
    ],
    "data": [
      "tests/cases",
      "tests/cases/paths"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload +lanes=6 +round_cycles=76602",
      "+test=pause_random +seed=11 +lanes=6",
      "+test=pause_aimed +lanes=6",
      "+test=results_backpressure +seed=23 +lanes=6",
      "+test=core_reset +seed=37 +lanes=6",
      "+test=fabric_reset +lanes=6",
      "+test=both_resets +seed=41 +lanes=6",
      "+test=ahb +lanes=6",
      "+test=extremes +seed=53 +lanes=6",
      "+test=paths +seed=67 +lanes=6",
      "+test=core_reset_pause +seed=71 +lanes=6",
      "+test=path_count +seed=83 +lanes=6 +single_path_round_cycles=38148"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ranging_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ranging_estimator.sdc"
    ]
  },
  "goal": {
    "figure": "bench_round_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
