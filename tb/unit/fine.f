rtl/vrast_pkg.sv
rtl/vrast_fine.sv
tb/unit/fine_tb.sv
