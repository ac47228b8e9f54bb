# -----------------------------------------------------------------------------
# scan_en_bench_functional_clock.sed  Chains loaded at the functional clk period
# -----------------------------------------------------------------------------
# patches tb/winslow_iq_tb.sv

s/localparam real        SHIFT_PERIOD_NS  = 10.0;/localparam real        SHIFT_PERIOD_NS  = 1.1111;/
