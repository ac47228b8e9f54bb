# -----------------------------------------------------------------------------
# tap_mutant_update_mbist.sed  TAP mutant: start level written under MBIST instead of MBIST_START
# -----------------------------------------------------------------------------
# patches rtl/wiq_tap.sv

s/end else if (state == STATE_UPDATE_DR \&\& select_mbist_start) begin/end else if (state == STATE_UPDATE_DR \&\& select_mbist) begin/
