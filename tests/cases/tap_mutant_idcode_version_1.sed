# -----------------------------------------------------------------------------
# tap_mutant_idcode_version_1.sed  TAP mutant: IDCODE version 1, release 1.0's procedure
# -----------------------------------------------------------------------------
# patches rtl/wiq_tap.sv

s/IDCODE_VALUE            = 32'h4575_1001;/IDCODE_VALUE            = 32'h1575_1001;/
