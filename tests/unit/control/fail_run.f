rtl/cvl_pkg.sv
rtl/cvl_regs.sv
tests/unit/control/tb_fail_run.sv
