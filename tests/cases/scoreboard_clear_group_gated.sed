# -----------------------------------------------------------------------------
# scoreboard_clear_group_gated.sed  Group register loads only where a slot is taken
# -----------------------------------------------------------------------------
# patches rtl/wiq_cluster_input.sv

s/\.enable      (grp_valid),/.enable      (grp_valid \& |grp_take),/
