# -----------------------------------------------------------------------------
# tap_mutant_tlr_keeps_level.sed  TAP mutant: Test-Logic-Reset leaves the start level
# -----------------------------------------------------------------------------
# patches rtl/wiq_tap.sv

/end else if (state == STATE_TEST_LOGIC_RESET) begin/{n;s/bist_start_level <= 1'b0;/bist_start_level <= bist_start_level;/;}
