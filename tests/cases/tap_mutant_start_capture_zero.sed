# -----------------------------------------------------------------------------
# tap_mutant_start_capture_zero.sed  TAP mutant: MBIST_START captures 0 instead of the start level
# -----------------------------------------------------------------------------
# patches rtl/wiq_tap.sv

s/data_shift <= {31'd0, bist_start_level};/data_shift <= {31'd0, 1'b0};/
