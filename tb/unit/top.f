-f rtl/files.f
-f sim/files.f
model/vrast_model_pkg.sv
tb/unit/top_tb.sv
