# Yecla-LRR constraints added by the metal-only fix

# event lead
# hresetn reaches core_clk only at the two-stage reset synchronizer of the event lead, whose first stage
# resolves a release late in a core_clk cycle. That crossing is bounded by one hclk period, the budget in
# which the bus side releases hresetn, in place of the core_clk period that bounds the other crossings
# from hclk. The crossing check of the sign-off confirms that hresetn reaches no other core_clk register.
set_max_delay -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks core_clk] 20.0
