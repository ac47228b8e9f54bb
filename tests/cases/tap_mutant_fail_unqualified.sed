# -----------------------------------------------------------------------------
# tap_mutant_fail_unqualified.sed  TAP mutant: fail bits read without the synchronized done, while BIST runs
# -----------------------------------------------------------------------------
# patches rtl/wiq_tap.sv

s/assign fail_qualified = done_sync ? clk_fail : '0;/assign fail_qualified = clk_fail;/
