# Slice whose elapsed time stops at the wrap: a stamp above now gives no refill
s/subscriber_elapsed_5 <= stamp_4 - subscriber_low_4\[59:36\];/subscriber_elapsed_5 <= (stamp_4 < subscriber_low_4[59:36]) ? 24'd0 : stamp_4 - subscriber_low_4[59:36];/
s/session_elapsed_5 <= stamp_4 - session_low_4\[59:36\];/session_elapsed_5 <= (stamp_4 < session_low_4[59:36]) ? 24'd0 : stamp_4 - session_low_4[59:36];/
