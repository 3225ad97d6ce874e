{
  "top": "creek",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/sync_bit.sv",
    "rtl/clock_gate.sv",
    "rtl/prefix_adder.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/rc_input.sv",
    "rtl/wedge_seq.sv",
    "rtl/align_buffer.sv",
    "rtl/nco.sv",
    "rtl/correlator.sv",
    "rtl/table_store.sv",
    "rtl/tid_viterbi.sv",
    "rtl/cordic.sv",
    "rtl/position_calc.sv",
    "rtl/capture_store.sv",
    "rtl/ring_node.sv",
    "rtl/gate_monitor.sv",
    "rtl/creek.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "sclk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "rclk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "srst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "creek_tb",
    "files": [
      "build/eco/src/tb/creek_tb_pkg.sv",
      "build/eco/src/tb/ring_agent.sv",
      "build/eco/src/tb/wedge_driver.sv",
      "build/eco/src/tb/position_scoreboard.sv",
      "build/eco/src/tb/creek_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 2,
    "plusargs": [
      "+test=basic",
      "+test=workload",
      "+test=separations",
      "+test=fraction",
      "+test=gating +gate_bins",
      "+test=resets",
      "+test=ring",
      "+test=capture",
      "+test=review",
      "+test=handshakes"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/creek_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_position_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
