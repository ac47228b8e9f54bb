# -----------------------------------------------------------------------------
# tap_mutant_idcode_version.sed  TAP mutant: IDCODE version field left at 3
# -----------------------------------------------------------------------------
# patches rtl/wiq_tap.sv

s/IDCODE_VALUE            = 32'h4575_1001;/IDCODE_VALUE            = 32'h3575_1001;/
