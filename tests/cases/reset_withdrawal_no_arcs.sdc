# Yecla-LRR core reset withdrawal
# A copy of the withdrawal constraints without the clear arcs turned on, on which the withdrawal check must fail

# withdrawal of the stream handshakes
# A core reset withdraws cand_ready, hit_ready and res_valid through the clears of the registers behind them, so
# that no port takes a beat into logic in reset. core_rst_n comes from a core_clk register and reaches its pin
# at most 1.0 ns after that register's edge, so each withdrawal must leave its port within the port's output
# budget before the next edge. The timer takes the output budget off this bound.
set withdrawal_arrival 1.0
set withdrawal_ports [get_ports {cand_ready hit_ready res_valid}]
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] -to $withdrawal_ports [expr {13.333 - 0.4 - $withdrawal_arrival}]

# other paths through a clear
# An asserted clear also reaches register, gate and macro inputs and the other outputs, where nothing is taken
# from it while the resets are asserted, and loop breaks inside the logic. Clears driven from registers (the
# synchronized resets and the event lead's clear) seem to start at their clock, but they assert only while
# the core reset is asserted, whose own path is bounded above. All of these paths are false.
set clear_pins [get_pins -hierarchical -filter "lib_pin_name == RESET_B || lib_pin_name == SET_B"]
set other_outputs [lmap port [all_outputs] {
    if {[get_full_name $port] in {cand_ready hit_ready res_valid}} continue
    set port
}]
set_false_path -through $clear_pins -to [all_registers]
set_false_path -through $clear_pins -to [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"]
set_false_path -through $clear_pins -to [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
set_false_path -through $clear_pins -to $other_outputs
set_false_path -through $clear_pins -to [get_pins -hierarchical -filter "direction == output"]
set_false_path -from [all_registers] -through $clear_pins -to $withdrawal_ports
