# -----------------------------------------------------------------------------
# tap_mutant_update_mbist.sed  TAP mutant: start level written under MBIST, as in release 1.0
# -----------------------------------------------------------------------------
# patches build/eco/src/rtl/wiq_tap.sv

s/end else if (state == STATE_UPDATE_DR \&\& select_mbist_start) begin/end else if (state == STATE_UPDATE_DR \&\& select_mbist) begin/
