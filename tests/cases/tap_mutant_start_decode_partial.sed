# -----------------------------------------------------------------------------
# tap_mutant_start_decode_partial.sed  TAP mutant: MBIST_START decoded from bits 3 and 0 alone, so 1011, 1101 and 1111 also write the level
# -----------------------------------------------------------------------------
# patches rtl/wiq_tap.sv

s/assign select_mbist_start = (instruction == INSTRUCTION_MBIST_START);/assign select_mbist_start = instruction[3] \&\& instruction[0];/
