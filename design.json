{
  "top": "ktx",
  "files": [
    "rtl/ktx_sync.v",
    "rtl/ktx_reset_sync.v",
    "rtl/ktx_handshake.v",
    "rtl/ktx_clock_gate.v",
    "rtl/ktx_sram_256x128.v",
    "rtl/ktx_sram_256x256.v",
    "rtl/ktx_aes_sbox.v",
    "rtl/ktx_aes_lane.v",
    "rtl/ktx_ghash.v",
    "rtl/ktx_sha256.v",
    "rtl/ktx_keysched.v",
    "rtl/ktx_context.v",
    "rtl/ktx_fifo.v",
    "rtl/ktx_framer_in.v",
    "rtl/ktx_framer_xor.v",
    "rtl/ktx_framer_hash.v",
    "rtl/ktx_framer_out.v",
    "rtl/ktx_framer.v",
    "rtl/ktx_regs.v",
    "rtl/ktx.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.914285,
      "target_ns": 0.914285
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ktx_tb",
    "files": [
      "tb/ktx_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=update",
      "+test=errors",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=apb",
      "+test=flows",
      "+test=flag_banks",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ktx_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
