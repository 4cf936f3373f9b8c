{
  "top": "l2pf",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_64x64.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/train_in.sv",
    "rtl/fb_in.sv",
    "rtl/region_table.sv",
    "rtl/region_trainer.sv",
    "rtl/usefulness_sampler.sv",
    "rtl/pattern_unit.sv",
    "rtl/candidate_gen.sv",
    "rtl/issue_queue.sv",
    "rtl/event_counters.sv",
    "rtl/apb_regs.sv",
    "rtl/l2pf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "apb_clk",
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "l2pf_tb",
    "files": [
      "tb/l2pf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=burst",
      "+test=stall",
      "+test=feedback",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=config",
      "+test=streams",
      "+test=idle",
      "+test=random"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/l2pf_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_train_rate_mps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "SPPAM: Signature Pattern Prediction and Access-Map Prefetcher (Merrell, Wang, Kalafatis and Gratz, Texas A&M University)"
    ]
  }
}
