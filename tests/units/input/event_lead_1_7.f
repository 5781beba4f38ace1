+define+RELEASE_1_7
rtl/lrr_sync.sv
rtl/lrr_reset_sync.sv
rtl/lrr_clock_gate.sv
tests/cases/release_1_7/lrr_event_lead.sv
tests/cases/release_1_7/lrr_event_buffers.sv
rtl/lrr_hit_rx.sv
tests/cases/release_1_7/lrr_cand_in.sv
rtl/lrr_fetch.sv
tests/units/input/tb_event_lead.sv
