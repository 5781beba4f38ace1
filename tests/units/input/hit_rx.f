rtl/lrr_sync.sv
rtl/lrr_sram_512x32.sv
rtl/lrr_event_buffers.sv
rtl/lrr_hit_rx.sv
tests/units/input/tb_hit_rx.sv
