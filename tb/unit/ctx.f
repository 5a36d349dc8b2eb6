-f rtl/files.f
-f sim/files.f
tb/unit/ctx_tb.sv
