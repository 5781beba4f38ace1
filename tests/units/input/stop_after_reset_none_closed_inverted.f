rtl/lrr_sync.sv
rtl/lrr_reset_sync.sv
rtl/lrr_clock_gate.sv
rtl/lrr_event_lead.sv
build/input/tests/cases/none_closed_inverted/lrr_event_buffers.sv
rtl/lrr_hit_rx.sv
rtl/lrr_cand_in.sv
rtl/lrr_fetch.sv
rtl/lrr_config.sv
rtl/lrr_ahb_slave.sv
tests/units/input/tb_stop_after_reset.sv
