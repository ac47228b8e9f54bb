# -----------------------------------------------------------------------------
# xcheck_entry_no_reset.sed  Window entry state left without its reset
# -----------------------------------------------------------------------------
# patches rtl/wiq_window_entry.sv

s/if (!reset_n || flush) begin/if (flush) begin/
