rtl/vrast_pkg.sv
rtl/vrast_clock_gate.sv
rtl/vrast_fine.sv
sim/ICGx3_ASAP7_75t_L.sv
tb/unit/fine_tb.sv
