# -----------------------------------------------------------------------------
# tap_mutant_exit2_dr.sed  TAP mutant: Exit2-DR with tms high goes to Run-Test/Idle and skips Update-DR
# -----------------------------------------------------------------------------
# patches rtl/wiq_tap.sv

s/STATE_EXIT2_DR:         next_state = tms ? STATE_UPDATE_DR        :/STATE_EXIT2_DR:         next_state = tms ? STATE_RUN_TEST_IDLE    :/
