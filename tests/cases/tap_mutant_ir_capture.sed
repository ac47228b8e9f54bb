# -----------------------------------------------------------------------------
# tap_mutant_ir_capture.sed  TAP mutant: instruction register captures 0101 instead of 0001
# -----------------------------------------------------------------------------
# patches rtl/wiq_tap.sv

s/INSTRUCTION_CAPTURE     = 4'b0001;/INSTRUCTION_CAPTURE     = 4'b0101;/
