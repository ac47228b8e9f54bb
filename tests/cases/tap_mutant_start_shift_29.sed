# -----------------------------------------------------------------------------
# tap_mutant_start_shift_29.sed  TAP mutant: MBIST_START shifts through the 29-bit status path instead of one bit
# -----------------------------------------------------------------------------
# patches rtl/wiq_tap.sv

/data_shift <= {tdi, data_shift\[31:1\]};/,/end else if (select_mbist) begin/s/end else if (select_mbist) begin/end else if (select_mbist || select_mbist_start) begin/
