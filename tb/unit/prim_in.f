rtl/vrast_pkg.sv
rtl/vrast_prim_in.sv
tb/unit/prim_in_tb.sv
