{
  "top": "fluting",
  "files": [
    "rtl/fluting.v",
    "rtl/ingress.v",
    "rtl/tone_buffer.v",
    "rtl/fit_engine.v",
    "rtl/impulse_detector.v",
    "rtl/erasure_unit.v",
    "rtl/reconstruction.v",
    "rtl/reg_file.v",
    "rtl/ahb_slave.v",
    "rtl/bus_bridge.v",
    "rtl/sram_512x32.v",
    "rtl/sram_1024x8.v",
    "rtl/clock_gate.v",
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "ahb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fluting_tb",
    "files": [
      "tb/fluting_tb.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 3,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=r1_bank_switch",
      "+test=r2_table_ports",
      "+test=r3_all_notches",
      "+test=r4_interferer",
      "+test=r5_gap_limit",
      "+test=r6_warmup",
      "+test=r7_core_reset",
      "+test=r7_ahb_reset",
      "+test=r8_framing",
      "+test=notch_move",
      "+test=r9_limits"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fluting_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/fluting_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
