# -----------------------------------------------------------------------------
# scoreboard_clear_taken_only.sed  Partition clears only its taken slots' destinations
# -----------------------------------------------------------------------------
# patches rtl/wiq_cluster.sv

s/clear_valid\[s\]                    = slot_valid_q\[s\] & /clear_valid[s]                    = take_q[s] \& /
