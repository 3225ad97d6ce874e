{
  "top": "creek",
  "files": [
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/sync_bit.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/prefix_adder.sv",
    "build/eco/src/rtl/sram_2p_512x32.sv",
    "build/eco/src/rtl/sram_2p_256x32.sv",
    "build/eco/src/rtl/sram_1p_256x64.sv",
    "build/eco/src/rtl/rc_input.sv",
    "build/eco/src/rtl/wedge_seq.sv",
    "build/eco/src/rtl/align_buffer.sv",
    "build/eco/src/rtl/nco.sv",
    "build/eco/src/rtl/correlator.sv",
    "build/eco/src/rtl/table_store.sv",
    "build/eco/src/rtl/tid_viterbi.sv",
    "build/eco/src/rtl/cordic.sv",
    "build/eco/src/rtl/position_calc.sv",
    "build/eco/src/rtl/capture_store.sv",
    "build/eco/src/rtl/ring_node.sv",
    "build/eco/src/rtl/gate_monitor.sv",
    "build/eco/src/rtl/creek.sv"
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
