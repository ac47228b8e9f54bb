# -----------------------------------------------------------------------------
# tap_mutant_update_exit1.sed  TAP mutant: start level written in Exit1-DR instead of Update-DR
# -----------------------------------------------------------------------------
# patches rtl/wiq_tap.sv

s/end else if (state == STATE_UPDATE_DR \&\& select_mbist_start) begin/end else if (state == STATE_EXIT1_DR \&\& select_mbist_start) begin/
