rtl/lrr_sync.sv
rtl/lrr_clock_gate.sv
rtl/lrr_sram_512x32.sv
rtl/lrr_sram_256x32.sv
rtl/lrr_fetch.sv
tests/units/input/tb_fetch.sv
