+incdir+tests/cases
+incdir+tb
+libext+.sv
-y rtl
-y sim
rtl/isect_pkg.sv
rtl/prim_schedule_pkg.sv
sim/asap7_cells.sv
tb/isect_array_tb_handshake.sv
tb/isect_array_tb.sv
