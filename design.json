{
  "top": "asd_top",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.2048,
      "target_ns": 1.2048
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
    "top": "asd_tb",
    "files": [
      "tb/asd_tb_checks.sv",
      "tb/asd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=noise +seed=1",
      "+test=backtoback",
      "+test=framing +seed=2",
      "+test=rst_core +seed=3 +reset_sweep",
      "+test=rst_apb +seed=4",
      "+test=reset_transfer +seed=5 +pulse",
      "+test=apb",
      "+test=backpressure +seed=6",
      "+test=asd_beats_hd",
      "+test=failures",
      "+test=budget +seed=7 +status_poll"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/asd.py",
  "macros": [
    "asd_bank",
    "asd_factor",
    "fakeram_256x128",
    "fakeregfile_32x46",
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/asd_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_codeword",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Algebraic soft-decision decoding of Reed-Solomon codes (thesis)"
    ]
  }
}
