# Event lead from spare cells

# Each row names a spare by its cluster and role, then its pins and nets. A net whose name begins with
# eco_ is new. A name that begins with @ is a net of the routed design, found by the fix stage's queries:
#   @hit_valid, @hit_last, @cand_valid, @cand_last  the output of the port's input buffer
#   @hit_ready_internal                             the input of the hit_ready port's output buffer
#   @hit_accept                                     the output of the gate that takes @hit_valid
#   @cand_ready_port                                the net into the cand_ready port's output buffer
#   @cand_open                                      the start of the buffer chain to the cand_ready port
#   @older_n                                        the input of head_valid's next-state gate that feeds every
#                                                   bit of the dropped count
#   @head_valid                                     the candidate input register's valid bit
#   @core_reset, @ahb_reset                         the branch of that reset tree nearest the cluster
#   @clock                                          the free core_clk leaf nearest the cluster
#   @high                                           the cluster's own tie-high net
# A row whose output names an existing net (@hit_ready_internal excepted) takes that net over: its driver
# moves to the net named in the cuts below.

set fix_cells {
    {x12y02 rflop  D @high RESET_B @ahb_reset CLK @clock Q eco_ahb_meta}
    {x12y03 rflop  D eco_ahb_meta RESET_B @ahb_reset CLK @clock Q eco_ahb_sync0}
    {x10y03 clkbuf A eco_ahb_sync0 X eco_ahb_sync1}
    {x08y03 clkbuf A eco_ahb_sync1 X eco_ahb_sync2}
    {x05y03 clkbuf A eco_ahb_sync2 X eco_ahb_sync3}
    {x04y03 clkbuf A eco_ahb_sync3 X eco_ahb_sync4}
    {x02y03 clkbuf A eco_ahb_sync4 X eco_ahb_reset_n}

    {x00y05 nor2   A @core_reset B eco_ahb_reset_n Y eco_full_reset}
    {x00y04 inva   A eco_full_reset Y eco_full_reset_n}
    {x00y05 flop   D eco_full_reset_n CLK @clock Q eco_full_reset_q_n}
    {x01y04 clkbuf A eco_full_reset_q_n X eco_lead_clear_n}

    {x00y05 rflop  D eco_lead_d0 RESET_B eco_lead_clear_n CLK @clock Q eco_lead0}
    {x01y05 rflop  D eco_lead_d1 RESET_B eco_lead_clear_n CLK @clock Q eco_lead1}
    {x02y04 rflop  D eco_lead_d2 RESET_B eco_lead_clear_n CLK @clock Q eco_lead2}
    {x00y04 clkbuf A eco_lead0 X eco_lead0_far}
    {x01y05 inva   A eco_lead0_far Y eco_lead0_n}
    {x02y04 inva   A eco_lead2 Y eco_lead2_n}

    {x00y05 xor2   A eco_inc B eco_dec X eco_change}
    {x01y05 clkbuf A eco_change X eco_change_far}
    {x01y04 mux2   A0 eco_lead1 A1 eco_lead2_n S eco_inc X eco_lead_step0}
    {x00y04 mux2   A0 eco_lead2 A1 eco_lead0_far S eco_inc X eco_lead_step1}
    {x02y05 mux2   A0 eco_lead0_n A1 eco_lead1 S eco_inc X eco_lead_step2}
    {x00y05 mux2   A0 eco_lead0 A1 eco_lead_step0 S eco_change_far X eco_lead_d0}
    {x01y05 mux2   A0 eco_lead1 A1 eco_lead_step1 S eco_change_far X eco_lead_d1}
    {x02y04 mux2   A0 eco_lead2 A1 eco_lead_step2 S eco_change_far X eco_lead_d2}

    {x01y04 and2   A eco_lead2 B eco_lead0_far X eco_hits_held}
    {x01y04 nand2a A eco_lead2 B eco_lead0_far Y eco_hits_held_n}
    {x01y05 nand2a A eco_lead1 B eco_lead0_n Y eco_cands_held_n}

    {x00y05 and2   A @hit_valid B eco_hits_held_n X eco_hit_valid_open}
    {x00y05 nand2a A @hit_ready_internal B eco_hits_held_n Y eco_hit_ready_n}
    {x00y05 inva   A eco_hit_ready_n Y eco_hit_ready}
    {x00y05 nand2b A @hit_accept B @hit_last Y eco_inc_n}
    {x00y05 invb   A eco_inc_n Y eco_inc}

    {x02y04 and2   A eco_cand_open B eco_cands_held_n X @cand_open}
    {x00y06 and2   A @cand_ready_port B @cand_valid X eco_cand_accept}
    {x00y05 clkbuf A @cand_last X eco_cand_last}
    {x00y06 nand2a A eco_cand_accept B eco_cand_last Y eco_dec_n}
    {x00y06 inva   A eco_dec_n Y eco_dec}

    {x02y04 nand2a A @head_valid B eco_hits_held Y eco_force_drop_n}
    {x02y04 nand2b A eco_older_n B eco_force_drop_n Y eco_drop}
    {x02y04 invb   A eco_drop Y @older_n}
}

# Cuts: a pin of the routed design that moves to a new net. An existing net that a spare takes over gives
# its old driver's output to the new net; the accept gate and the hit_ready port buffer take the gated
# signals in place of the old ones.
set fix_cuts {
    {driver @cand_open eco_cand_open}
    {driver @older_n eco_older_n}
    {load @hit_valid eco_hit_valid_open}
    {load @hit_ready_internal eco_hit_ready}
}
