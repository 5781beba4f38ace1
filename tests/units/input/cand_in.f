rtl/lrr_sync.sv
rtl/lrr_clock_gate.sv
rtl/lrr_sram_512x32.sv
rtl/lrr_sram_256x32.sv
rtl/lrr_event_buffers.sv
rtl/lrr_hit_rx.sv
rtl/lrr_cand_in.sv
rtl/lrr_fetch.sv
tests/units/input/tb_cand_in.sv
