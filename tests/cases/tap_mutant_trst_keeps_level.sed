# -----------------------------------------------------------------------------
# tap_mutant_trst_keeps_level.sed  TAP mutant: trst_n leaves the start level
# -----------------------------------------------------------------------------
# patches rtl/wiq_tap.sv

/if (!trst_n) begin/{n;s/bist_start_level <= 1'b0;/bist_start_level <= bist_start_level;/;}
