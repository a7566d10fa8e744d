{
  "top": "chamoli_pmu",
  "files": ["rtl/*.v"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "reg_clk", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "test_clk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "chamoli_pmu_tb",
    "files": ["tb/chamoli_pmu_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=intersect",
      "+test=lopsided",
      "+test=andnot",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=short",
      "+test=framing",
      "+test=queue",
      "+test=regs",
      "+test=reset",
      "+test=testmode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/chamoli_model.py",
  "macros": ["merge_lane", "fakeram7_128x64", "fakeram7_64x256", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/chamoli_pmu/func.sdc", "constraints/chamoli_pmu/shift.sdc", "constraints/chamoli_pmu/capture.sdc"]},
  "goal": {"figure": "bench_intersect_tile_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
