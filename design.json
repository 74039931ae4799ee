{
  "top": "dfa_engine",
  "files": [
    "rtl/dfa_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/insert.sv",
    "rtl/lookup.sv",
    "rtl/match_output.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_control.sv",
    "rtl/ring_node.sv",
    "rtl/ring_slave.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/subset.sv",
    "rtl/subset_pick.sv",
    "rtl/sync_bit.sv",
    "rtl/unpacker.sv",
    "rtl/unpacker_fifo.sv",
    "rtl/dfa_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dfa_engine_tb",
    "files": [
      "tb/dfa_reference.sv",
      "tb/dfa_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=miss",
      "+test=flush",
      "+test=backpressure",
      "+test=reload",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=errors",
      "+test=random +seed=1",
      "+test=random +seed=2 +ring_high_ns=4.0 +reset_sweep",
      "+test=random +seed=3 +ring_high_ns=6.0 +reset_sweep",
      "+test=snapshot_bypass"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/dfa_reference.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x256",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
