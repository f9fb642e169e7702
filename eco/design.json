{
  "top": "lfr",
  "files": ["build/lfr_eco2/src/rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "lfr_tb",
    "files": ["build/lfr_eco2/src/tb/lfr_tb.sv"],
    "inc": [],
    "data": ["build/lfr_eco2/src/tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/lfr_eco2/src/tests/cases",
      "+test=quarter +cases=build/lfr_eco2/src/tests/cases",
      "+test=idle +cases=build/lfr_eco2/src/tests/cases",
      "+test=backpressure +cases=build/lfr_eco2/src/tests/cases",
      "+test=widths +cases=build/lfr_eco2/src/tests/cases",
      "+test=groups +cases=build/lfr_eco2/src/tests/cases",
      "+test=frames,apb +cases=build/lfr_eco2/src/tests/cases",
      "+test=resets +cases=build/lfr_eco2/src/tests/cases",
      "+test=tiles +cases=build/lfr_eco2/src/tests/cases",
      "+test=rows +cases=build/lfr_eco2/src/tests/cases",
      "+test=skip +cases=build/lfr_eco2/src/tests/cases",
      "+test=refused +cases=build/lfr_eco2/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/lfr_eco2/src/model/lfr_model.py",
  "macros": ["fakeram7_128x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_lf_cycles_per_pixel", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
