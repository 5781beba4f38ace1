# Release rule: the head counts as passed by the hit stream only at a lead of 3, which is the old drop at a lead of 3 while the read buffer is not closed
s/assign head_passed = head_valid && !lead_now\[2\] && (lead_now != 3'sd0 || head_last);/assign head_passed = head_valid \&\& lead == 3'sd3;/
