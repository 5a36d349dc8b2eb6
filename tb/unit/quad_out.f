rtl/vrast_pkg.sv
rtl/vrast_clock_gate.sv
rtl/vrast_sram_128x64.sv
rtl/vrast_quad_out.sv
sim/fakeram7_128x64.sv
sim/ICGx3_ASAP7_75t_L.sv
tb/unit/quad_out_tb.sv
