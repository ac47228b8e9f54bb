# -----------------------------------------------------------------------------
# tap_mutant_mbist_decode_partial.sed  TAP mutant: MBIST decoded from bits 3 to 1 alone, so MBIST_START captures and shifts the status
# -----------------------------------------------------------------------------
# patches rtl/wiq_tap.sv

s/assign select_mbist       = (instruction == INSTRUCTION_MBIST);/assign select_mbist       = (instruction[3:1] == 3'b100);/
