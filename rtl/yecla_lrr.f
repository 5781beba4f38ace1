rtl/lrr_sync.sv
rtl/lrr_reset_sync.sv
rtl/lrr_clock_gate.sv
rtl/lrr_sram_512x32.sv
rtl/lrr_sram_256x32.sv
rtl/lrr_event_buffers.sv
rtl/lrr_event_lead.sv
rtl/lrr_hit_rx.sv
rtl/lrr_cand_in.sv
rtl/lrr_fetch.sv
rtl/lrr_multiplier.sv
rtl/lrr_divider.sv
rtl/lrr_setup_start.sv
rtl/lrr_setup.sv
rtl/lrr_lane.sv
rtl/lrr_merge.sv
rtl/lrr_ahb_slave.sv
rtl/lrr_config.sv
rtl/yecla_lrr.sv
