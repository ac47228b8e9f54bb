# -----------------------------------------------------------------------------
# tap_mutant_start_capture_done.sed  TAP mutant: MBIST_START captures the synchronized done instead of the start level
# -----------------------------------------------------------------------------
# patches rtl/wiq_tap.sv

s/data_shift <= {31'd0, bist_start_level};/data_shift <= {31'd0, done_sync};/
