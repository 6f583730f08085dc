{
  "top": "marsabit_sync",
  "files": [
    "rtl/marsabit_pkg.sv",
    "rtl/autocorrelator.sv",
    "rtl/beat_queue.sv",
    "rtl/burst_control.sv",
    "rtl/carry_save_tree.sv",
    "rtl/clock_control.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_test_mux.sv",
    "rtl/config_bit.sv",
    "rtl/cordic.sv",
    "rtl/cordic_stage.sv",
    "rtl/core_clock_mux.sv",
    "rtl/correlator_lane.sv",
    "rtl/cross_correlator.sv",
    "rtl/detector.sv",
    "rtl/ingress_fifo.sv",
    "rtl/lag_energy.sv",
    "rtl/ltf_capture.sv",
    "rtl/ltf_reference.sv",
    "rtl/marsabit_sync.sv",
    "rtl/metric.sv",
    "rtl/occupancy.sv",
    "rtl/peak_search.sv",
    "rtl/port_clock_stage.sv",
    "rtl/product_sum.sv",
    "rtl/register_file.sv",
    "rtl/report_unit.sv",
    "rtl/reset_control.sv",
    "rtl/rotator.sv",
    "rtl/rotator_table.sv",
    "rtl/sample_window.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/sram_2p_64x64.sv",
    "rtl/sram_clock_gate.sv",
    "rtl/sums_update.sv",
    "rtl/sync_cell.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_fast",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "clk_slow",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    },
    {
      "port": "clk_fe",
      "period_ns": 1.5625,
      "target_ns": 1.5625
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fe_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "marsabit_tb",
    "files": [
      "tb/marsabit_tb_pkg.sv",
      "tb/marsabit_bench_if.sv",
      "tb/marsabit_agents_pkg.sv",
      "tb/marsabit_bench_pkg.sv",
      "tb/marsabit_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ppdu_full",
      "+test=ppdu_half",
      "+test=sums_order",
      "+test=decl_boundary",
      "+test=silent",
      "+test=wideband",
      "+test=core_reset",
      "+test=fe_reset",
      "+test=rate_switch",
      "+test=apb",
      "+test=protocol"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/marsabit_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/full.sdc",
      "constraints/functional.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pairs_per_us",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Performance and Complexity Comparison of Auto-Correlation and Cross-Correlation for OFDM Burst Synchronization"
    ]
  }
}
