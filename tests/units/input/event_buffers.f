rtl/lrr_event_buffers.sv
tests/units/input/tb_event_buffers.sv
