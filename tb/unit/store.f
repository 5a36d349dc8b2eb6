rtl/vrast_pkg.sv
rtl/vrast_clock_gate.sv
rtl/vrast_sram_64x256.sv
rtl/vrast_prim_store.sv
sim/ICGx3_ASAP7_75t_L.sv
sim/fakeram7_64x256.sv
tb/unit/store_tb.sv
