-f rtl/files.f
-f sim/files.f
tb/unit/top_tb.sv
