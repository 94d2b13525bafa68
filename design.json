{
  "top": "lht",
  "files": [
    "rtl/lht_sync.sv",
    "rtl/lht_reset_sync.sv",
    "rtl/lht_icg.sv",
    "rtl/lht_sram.sv",
    "rtl/lht_youngest_pick.sv",
    "rtl/lht_overlay_entry.sv",
    "rtl/lht_overlay.sv",
    "rtl/lht_lookup_pipe.sv",
    "rtl/lht_bank_arbiter.sv",
    "rtl/lht_banks.sv",
    "rtl/lht_regs.sv",
    "rtl/lht_bridge_core.sv",
    "rtl/lht_ahb_slave.sv",
    "rtl/lht.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "lht_tb",
    "files": [
      "tb/fakeram_256x64.sv",
      "tb/lht_model.sv",
      "tb/lht_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=mispredicts",
      "+test=limits",
      "+test=registers",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=rewrites"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/lht_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lht/setup.tcl",
    "sdc": [
      "constraints/lht_func.sdc"
    ]
  },
  "goal": {
    "figure": "ops_per_cycle",
    "claimed": 6
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "History and Present State of Processor Branch Prediction Research (Feng, Xiao and Zhang), sections 3.1 and 4"
    ]
  }
}
