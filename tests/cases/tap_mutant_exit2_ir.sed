# -----------------------------------------------------------------------------
# tap_mutant_exit2_ir.sed  TAP mutant: Exit2-IR with tms high skips Update-IR
# -----------------------------------------------------------------------------
# patches rtl/wiq_tap.sv

s/STATE_EXIT2_IR:         next_state = tms ? STATE_UPDATE_IR        :/STATE_EXIT2_IR:         next_state = tms ? STATE_RUN_TEST_IDLE    :/
