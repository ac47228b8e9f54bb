# -----------------------------------------------------------------------------
# tap_mutant_fail_raw_done.sed  TAP mutant: fail bits qualified by done before its synchronizer
# -----------------------------------------------------------------------------
# patches rtl/wiq_tap.sv

s/assign fail_qualified = done_sync ? clk_fail : '0;/assign fail_qualified = clk_done ? clk_fail : '0;/
