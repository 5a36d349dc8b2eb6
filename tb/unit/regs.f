rtl/vrast_pkg.sv
rtl/vrast_regs.sv
tb/unit/regs_tb.sv
