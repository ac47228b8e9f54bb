# -----------------------------------------------------------------------------
# tap_mutant_mbist_code.sed  TAP mutant: MBIST decoded at code 1100 instead of 1000
# -----------------------------------------------------------------------------
# patches rtl/wiq_tap.sv

s/INSTRUCTION_MBIST       = 4'b1000;/INSTRUCTION_MBIST       = 4'b1100;/
