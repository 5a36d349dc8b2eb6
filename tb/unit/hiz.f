rtl/vrast_pkg.sv
rtl/vrast_clock_gate.sv
rtl/vrast_sram_256x64.sv
rtl/vrast_hiz_bank.sv
rtl/vrast_hiz.sv
sim/fakeram_256x64.sv
sim/ICGx3_ASAP7_75t_L.sv
tb/unit/hiz_tb.sv
