rtl/isect_pkg.sv
rtl/prim_schedule_pkg.sv
sim/asap7_cells.sv
rtl/clock_gate.sv
rtl/fp_csa.sv
rtl/fp_mul.sv
rtl/fp_add.sv
rtl/fp_cmp.sv
rtl/fp_divsqrt_step.sv
rtl/fp_divsqrt.sv
rtl/stream_fwd.sv
rtl/hit_select.sv
rtl/prim_finish.sv
rtl/prim_engine.sv
rtl/hit_chain.sv
rtl/isect_tile.sv
tb/isect_tile_tb.sv
