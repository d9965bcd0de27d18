{
  "top": "pan_mask",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pan_mask_tb",
    "files": [
      "tb/memory_fault_pkg.sv",
      "tb/pan_mask_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=carry",
      "+test=segments",
      "+test=classes",
      "+test=long",
      "+test=egress",
      "+test=registers",
      "+test=resets",
      "+test=resetmin +verilator+rand+reset+2 +verilator+seed+5",
      "+test=random",
      "+test=bist",
      "+test=bist_stuck +stuck=ram"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pan_mask_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pan_mask_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
