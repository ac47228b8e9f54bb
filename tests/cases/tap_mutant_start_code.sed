# -----------------------------------------------------------------------------
# tap_mutant_start_code.sed  TAP mutant: MBIST_START decoded at code 1011 instead of 1001
# -----------------------------------------------------------------------------
# patches rtl/wiq_tap.sv

s/INSTRUCTION_MBIST_START = 4'b1001;/INSTRUCTION_MBIST_START = 4'b1011;/
