{
  "top": "mebsuta_cra",
  "files": [
    "rtl/cra_pkg.sv",
    "rtl/mebsuta_cra.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_ring", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_ring_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mebsuta_cra_tb",
    "files": ["tb/cra_tb_pkg.sv", "tb/mebsuta_cra_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=alignment",
      "+test=errors",
      "+test=timeout",
      "+test=window",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=divider",
      "+test=ring +ring_period_ns=10.05"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cra_model.py",
  "macros": ["fakeram_256x128", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_sustained_permille", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
