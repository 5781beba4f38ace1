rtl/lrr_sync.sv
rtl/lrr_reset_sync.sv
rtl/lrr_clock_gate.sv
build/input/tests/cases/lrr_event_lead.sv
rtl/lrr_event_buffers.sv
rtl/lrr_hit_rx.sv
rtl/lrr_cand_in.sv
rtl/lrr_fetch.sv
tests/units/input/tb_event_lead.sv
