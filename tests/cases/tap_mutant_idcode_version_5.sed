# -----------------------------------------------------------------------------
# tap_mutant_idcode_version_5.sed  TAP mutant: IDCODE version field 5, which no procedure takes
# -----------------------------------------------------------------------------
# patches rtl/wiq_tap.sv

s/IDCODE_VALUE            = 32'h4575_1001;/IDCODE_VALUE            = 32'h5575_1001;/
