# Yecla-LRR constraints added by the metal-only fix

# event lead
# hresetn reaches core_clk only at the two-stage reset synchronizer of the event lead, whose first stage
# resolves a release late in a core_clk cycle, so that crossing is not timed. The crossing check of the
# sign-off confirms that hresetn reaches no other core_clk register.
set_false_path -from [get_ports hresetn] -to [get_clocks core_clk]
