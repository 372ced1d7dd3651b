{
  "top": "isect_tile",
  "files": [
    "rtl/isect_pkg.sv",
    "rtl/prim_schedule_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/fp_csa.sv",
    "rtl/fp_mul.sv",
    "rtl/fp_add.sv",
    "rtl/fp_cmp.sv",
    "rtl/fp_divsqrt_step.sv",
    "rtl/fp_divsqrt.sv",
    "rtl/stream_fwd.sv",
    "rtl/hit_select.sv",
    "rtl/prim_finish.sv",
    "rtl/prim_engine.sv",
    "rtl/hit_chain.sv",
    "rtl/isect_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.833, "target_ns": 0.833}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "isect_tile_tb",
    "files": ["tb/isect_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases/tile_cases.hex"],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=random +seed=1",
      "+test=columns +seed=2",
      "+test=nearest +seed=3",
      "+test=alternating +seed=4",
      "+test=spheres +seed=5",
      "+test=special +seed=6",
      "+test=reset +seed=7",
      "+test=gaps +seed=8"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/isect.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/isect_tile/config.mk", "sdc": ["constraints/isect_tile.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
