{
  "top": "lfr",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "pclk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "lfr_tb",
    "files": ["tb/lfr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=backpressure",
      "+test=widths",
      "+test=groups",
      "+test=frames,apb",
      "+test=resets",
      "+test=tiles",
      "+test=rows",
      "+test=skip",
      "+test=refused"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lfr_model.py",
  "macros": ["fakeram7_128x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_lf_cycles_per_pixel", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
