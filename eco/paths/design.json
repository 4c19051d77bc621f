{
  "top": "ranging_estimator",
  "files": [
    "build/eco_paths/rtl/clock_gate.v",
    "build/eco_paths/rtl/synchronizer.v",
    "build/eco_paths/rtl/synchronizer_noreset.v",
    "build/eco_paths/rtl/reset_synchronizer.v",
    "build/eco_paths/rtl/sram_wrapper.v",
    "build/eco_paths/rtl/quarter_wave_table.v",
    "build/eco_paths/rtl/kernel_table.v",
    "build/eco_paths/rtl/booth_encoder.v",
    "build/eco_paths/rtl/booth_rows.v",
    "build/eco_paths/rtl/carry_save_tree.v",
    "build/eco_paths/rtl/phasor_digits.v",
    "build/eco_paths/rtl/phasor_dot_product.v",
    "build/eco_paths/rtl/coefficient_dot_product.v",
    "build/eco_paths/rtl/correlator_lane.v",
    "build/eco_paths/rtl/tone_reader.v",
    "build/eco_paths/rtl/residual_updater.v",
    "build/eco_paths/rtl/leakage_canceller.v",
    "build/eco_paths/rtl/path_search.v",
    "build/eco_paths/rtl/detector.v",
    "build/eco_paths/rtl/ingest.v",
    "build/eco_paths/rtl/sequencer.v",
    "build/eco_paths/rtl/register_file.v",
    "build/eco_paths/rtl/ranging_estimator.v"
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
      "build/eco_paths/tb/sram_access.sv",
      "build/eco_paths/tb/ahb_master.sv",
      "build/eco_paths/tb/beat_source.sv",
      "build/eco_paths/tb/result_sink.sv",
      "build/eco_paths/tb/ranging_estimator_tb.sv"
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
