{
  "top": "colne_hte",
  "files": [
    "rtl/hte_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/mode_buffer.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/pin_buffer.sv",
    "rtl/entry_ram_wrap.sv",
    "rtl/count_ram_wrap.sv",
    "rtl/lookup_front.sv",
    "rtl/subtable.sv",
    "rtl/cam.sv",
    "rtl/result_merge.sv",
    "rtl/learn_front.sv",
    "rtl/insert_engine.sv",
    "rtl/rebalancer.sv",
    "rtl/mbist.sv",
    "rtl/apb_regs.sv",
    "rtl/tap.sv",
    "rtl/colne_hte.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.75,
      "target_ns": 0.75
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "colne_hte_tb",
    "files": [
      "models/ram_fault_pkg.sv",
      "models/fakeram_256x128.sv",
      "models/fakeregfile_64x64.sv",
      "tb/hte_ref_model.sv",
      "tb/colne_hte_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=full",
      "+test=learn",
      "+test=absent_insert",
      "+test=regs",
      "+test=reset_mid",
      "+test=reset_min",
      "+test=reset_transfer",
      "+test=bist_reset",
      "+test=rebal_moves",
      "+test=bist_commands"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/hte_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_insert_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
