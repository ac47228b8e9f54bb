# -----------------------------------------------------------------------------
# tap_mutant_update_bit1.sed  TAP mutant: start level written from bit 1 of the shift register instead of bit 0
# -----------------------------------------------------------------------------
# patches rtl/wiq_tap.sv

s/bist_start_level <= data_shift\[0\];/bist_start_level <= data_shift[1];/
