s/assign cands_held = lead_low && !(read_closed && next_closed);/assign cands_held = lead_low \&\& !(read_closed \&\& 1'b0);/
