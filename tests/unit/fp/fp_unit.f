rtl/isect_pkg.sv
sim/asap7_cells.sv
rtl/clock_gate.sv
rtl/fp_csa.sv
rtl/fp_mul.sv
rtl/fp_add.sv
rtl/fp_cmp.sv
rtl/fp_divsqrt_step.sv
rtl/fp_divsqrt.sv
tests/unit/fp/tb_fp.sv
