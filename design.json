{
  "top": "sed",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x256.sv",
    "rtl/fwd_engine.sv",
    "rtl/bwd_engine.sv",
    "rtl/combiner.sv",
    "rtl/metric_store.sv",
    "rtl/lane.sv",
    "rtl/stager.sv",
    "rtl/gather.sv",
    "rtl/apb_bridge.sv",
    "rtl/sed_regs.sv",
    "rtl/sed.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "sed_tb",
    "files": [
      "tb/sed_reference.sv",
      "tb/sed_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=sustained",
      "+test=workload",
      "+test=onepass",
      "+test=idle",
      "+test=directed",
      "+test=stalls +seed=1",
      "+test=framing",
      "+test=drain",
      "+test=apb",
      "+test=resets +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sed_model.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/sed_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_positions_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
