+incdir+tests/cases
+libext+.sv
-y rtl
-y sim
rtl/prim_schedule_pkg.sv
sim/asap7_cells.sv
tb/isect_array_tb_handshake.sv
tests/directory/directory_tb.sv
