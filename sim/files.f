sim/ICGx3_ASAP7_75t_L.sv
sim/fakeram7_64x256.sv
sim/fakeram_256x64.sv
sim/fakeram7_128x64.sv
sim/fakeram_256x128.sv
