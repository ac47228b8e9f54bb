# -----------------------------------------------------------------------------
# tap_mutant_idcode_version.sed  TAP mutant: IDCODE version field left at 1
# -----------------------------------------------------------------------------
# patches build/eco/src/rtl/wiq_tap.sv

s/IDCODE_VALUE            = 32'h2575_1001;/IDCODE_VALUE            = 32'h1575_1001;/
