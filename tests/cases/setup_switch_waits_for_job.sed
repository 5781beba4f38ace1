# Closing switch of a candidate's last set waiting for the next full set's job, as before the mend
s/assign switch_allowed  = handover || (walking && walk_index == 4'd8);/assign switch_allowed  = next_ready ? handover : (walking \&\& walk_index == 4'd8);/
