rtl/vrast_pkg.sv
rtl/vrast_sram_256x64.sv
rtl/vrast_hiz_bank.sv
rtl/vrast_hiz.sv
sim/fakeram_256x64.sv
tb/unit/hiz_tb.sv
