rtl/vrast_attr_pipe.sv
tb/unit/attr_tb.sv
