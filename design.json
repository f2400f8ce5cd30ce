{
  "top": "tru",
  "files": [
    "rtl/tru_sync.sv",
    "rtl/tru_clock_mux.sv",
    "rtl/tru_clock_gate.sv",
    "rtl/tru_sram_256x64.sv",
    "rtl/tru_lane_capture.sv",
    "rtl/tru_elastic_buffer.sv",
    "rtl/tru_deskew.sv",
    "rtl/tru_phasor.sv",
    "rtl/tru_nco.sv",
    "rtl/tru_mixer.sv",
    "rtl/tru_decimator.sv",
    "rtl/tru_phase_detector.sv",
    "rtl/tru_loop_filter.sv",
    "rtl/tru_bandwidth_select.sv",
    "rtl/tru_residual_input.sv",
    "rtl/tru_delay_line.sv",
    "rtl/tru_derotator.sv",
    "rtl/tru_axi_slave.sv",
    "rtl/tru_registers.sv",
    "rtl/tru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "clk_axi",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    },
    {
      "port": "lane_clk0",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "lane_clk1",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "lane_clk2",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "lane_clk3",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "test_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tru_tb",
    "files": [
      "tb/tru_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=skew_a",
      "+test=skew_b",
      "+test=loop",
      "+test=axi",
      "+test=training",
      "+test=delay",
      "+test=resets",
      "+test=stopped_clock",
      "+test=residual",
      "+test=bandwidth",
      "+test=resets +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tru_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tru_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_words_per_cycle",
    "claimed": 1.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
