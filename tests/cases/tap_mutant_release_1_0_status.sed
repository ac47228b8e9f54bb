# -----------------------------------------------------------------------------
# tap_mutant_release_1_0_status.sed  TAP mutant: status reads write the start level (release 1.0)
# -----------------------------------------------------------------------------
# patches rtl/wiq_tap.sv

s/end else if (state == STATE_UPDATE_DR \&\& select_mbist_start) begin/end else if (state == STATE_UPDATE_DR \&\& (select_mbist || select_mbist_start)) begin/
