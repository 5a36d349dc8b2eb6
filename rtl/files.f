rtl/vrast_pkg.sv
rtl/vrast_clock_gate.sv
rtl/vrast_sram_64x256.sv
rtl/vrast_sram_256x64.sv
rtl/vrast_sram_128x64.sv
rtl/vrast_sram_256x128.sv
rtl/vrast_attr_pipe.sv
rtl/vrast_prim_in.sv
rtl/vrast_setup.sv
rtl/vrast_prim_store.sv
rtl/vrast_walker.sv
rtl/vrast_hiz_bank.sv
rtl/vrast_hiz.sv
rtl/vrast_fine.sv
rtl/vrast_quad_out.sv
rtl/vrast_ctx.sv
rtl/vrast_regs.sv
rtl/vrast.sv
