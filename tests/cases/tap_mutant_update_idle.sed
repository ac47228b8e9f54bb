# -----------------------------------------------------------------------------
# tap_mutant_update_idle.sed  TAP mutant: start level written in Run-Test\/Idle instead of Update-DR
# -----------------------------------------------------------------------------
# patches rtl/wiq_tap.sv

s/end else if (state == STATE_UPDATE_DR \&\& select_mbist_start) begin/end else if (state == STATE_RUN_TEST_IDLE \&\& select_mbist_start) begin/
