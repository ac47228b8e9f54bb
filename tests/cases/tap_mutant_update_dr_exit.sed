# -----------------------------------------------------------------------------
# tap_mutant_update_dr_exit.sed  TAP mutant: Update-DR with tms high goes to Select-IR-Scan instead of Select-DR-Scan
# -----------------------------------------------------------------------------
# patches rtl/wiq_tap.sv

s/STATE_UPDATE_DR:        next_state = tms ? STATE_SELECT_DR_SCAN  /STATE_UPDATE_DR:        next_state = tms ? STATE_SELECT_IR_SCAN  /
