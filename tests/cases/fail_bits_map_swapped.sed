# -----------------------------------------------------------------------------
# fail_bits_map_swapped.sed  Expected map with bank 3's halves swapped
# -----------------------------------------------------------------------------
# patches tests/fail_bits.txt
# fails fail_bit/6

/^6 /s/g_bank\[6\]/g_bank[7]/
/^7 /s/g_bank\[7\]/g_bank[6]/
