{
  "top": "isect_array",
  "files": [
    "rtl/isect_pkg.sv",
    "rtl/prim_schedule_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clk_div.sv",
    "rtl/reset_pipe.sv",
    "rtl/cfg_regs.sv",
    "rtl/ram_256x128.sv",
    "rtl/ram_256x32.sv",
    "rtl/ram_64x256.sv",
    "rtl/req_intake.sv",
    "rtl/leaf_dir.sv",
    "rtl/ray_lists.sv",
    "rtl/ray_store.sv",
    "rtl/ray_setup.sv",
    "rtl/dispatcher.sv",
    "rtl/leaf_buffer.sv",
    "rtl/hit_return.sv",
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
    "rtl/isect_tile.sv",
    "rtl/isect_array.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.833, "target_ns": 0.833}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "aresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "isect_array_tb",
    "files": ["tb/isect_array_tb_handshake.sv", "tb/isect_array_tb.sv"],
    "inc": ["tb", "tests/cases"],
    "data": ["tests/cases/array_*.hex", "tb/array_divisors_*.hex"],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=leaf_races +seed=3",
      "+test=columns +seed=4",
      "+test=intake +seed=5",
      "+test=single_leaf +seed=6",
      "+test=invalidate +seed=7",
      "+test=registers +seed=8",
      "+test=core_reset +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=axi_reset +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=reset_edges +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_min +seed=12 +verilator+rand+reset+2 +verilator+seed+12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/isect.py",
  "macros": ["fakeram_256x128", "fakeram7_256x32", "fakeram7_64x256", "isect_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/isect_array/config.mk", "sdc": ["constraints/isect_array.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
