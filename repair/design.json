{
  "top": "kajaani_txp",
  "files": [
    "build/src_1_7/rtl/txp_clock_gate.sv",
    "build/src_1_7/rtl/txp_sync.sv",
    "build/src_1_7/rtl/txp_reset_sync.sv",
    "build/src_1_7/rtl/txp_sram_256x64.sv",
    "build/src_1_7/rtl/txp_sram_256x128.sv",
    "build/src_1_7/rtl/txp_sram_256x256.sv",
    "build/src_1_7/rtl/txp_sram_128x64.sv",
    "build/src_1_7/rtl/txp_clkrst.sv",
    "build/src_1_7/rtl/txp_host_if.sv",
    "build/src_1_7/rtl/txp_poll_sched.sv",
    "build/src_1_7/rtl/txp_slot_arb.sv",
    "build/src_1_7/rtl/txp_lane.sv",
    "build/src_1_7/rtl/txp_update.sv",
    "build/src_1_7/rtl/txp_hint_if.sv",
    "build/src_1_7/rtl/txp_fetch_arb.sv",
    "build/src_1_7/rtl/txp_ring_node.sv",
    "build/src_1_7/rtl/txp_cfg.sv",
    "build/src_1_7/rtl/kajaani_txp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_ring",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "txp_tb",
    "files": [
      "sim/fakeram_256x64.v",
      "sim/fakeram_256x128.v",
      "sim/fakeram7_128x64.v",
      "wide/sim/fakeram7_256x256.v",
      "build/src_1_7/tb/txp_ref_model.sv",
      "build/src_1_7/tb/txp_host_model.sv",
      "build/src_1_7/tb/txp_fetch_sink.sv",
      "build/src_1_7/tb/txp_hint_driver.sv",
      "build/src_1_7/tb/txp_ring_master.sv",
      "build/src_1_7/tb/txp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=traffic +seed=1",
      "+test=traffic +seed=2",
      "+test=lanes",
      "+test=reads",
      "+test=fetch",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both +verilator+rand+reset+2",
      "+test=reset_transfer",
      "+test=counterexamples"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/txp_ref_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints_1_7/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_core_cycles_per_line",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
