rtl/lrr_sync.sv
rtl/lrr_reset_sync.sv
rtl/lrr_clock_gate.sv
rtl/lrr_sram_512x32.sv
rtl/lrr_sram_256x32.sv
rtl/lrr_ahb_slave.sv
rtl/lrr_config.sv
tests/units/config/tb_config.sv
