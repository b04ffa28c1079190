tb/tb_pkg.sv
tb/models/tb_sram_1p.sv
tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv
tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv
tests/reset_x/tb_reset_x.sv
