# -----------------------------------------------------------------------------
# tap_mutant_status_order.sed  TAP mutant: MBIST status captured as {done, fail} instead of {fail, done}
# -----------------------------------------------------------------------------
# patches rtl/wiq_tap.sv

s/data_shift <= {3'b000, fail_qualified, done_sync};/data_shift <= {3'b000, done_sync, fail_qualified};/
